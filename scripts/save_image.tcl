read_db $::env(PLACED_DB)

set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Misc/Instances/Names false}
  {Misc/Instances/Pins false}
}
set display {}
foreach option $options {
  lappend display -display_option $option
}
save_image -width 2400 {*}$display $::env(IMAGE)
