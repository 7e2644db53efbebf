# LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# Cells, macros and pins, without the supply straps and tracks that would hide them.
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE)
