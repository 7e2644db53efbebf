set pin_layers {Metal3 Metal5}
