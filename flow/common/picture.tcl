# Layout picture

# Read the views and the stage
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Draw the whole block about 2400 pixels wide, or PICTURE_WIDTH
# The picture is drawn inside a GUI session that closes again, as the stock
# flow draws its own.
set pixels 2400.0
if {[info exists ::env(PICTURE_WIDTH)]} {
  set pixels $::env(PICTURE_WIDTH)
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / double($pixels)}]
gui::show "gui::fit; save_image -resolution $resolution $::env(PICTURE)" false
puts "picture: wrote $::env(PICTURE)"
