# Layout picture

# Read the views and the stage
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Draw the whole block about 2400 pixels wide
# The picture is drawn inside a GUI session that closes again, as the stock
# flow draws its own.
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / 2400.0}]
gui::show "gui::fit; save_image -resolution $resolution $::env(PICTURE)" false
puts "picture: wrote $::env(PICTURE)"
