set macro_halo 10.0
set signal_layers {Metal2 Metal5}
