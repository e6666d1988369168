# Decaps ahead of detailed routing

# Fill the rows with the variant's decap list
# The list keeps its fill_1 and fill_2, since the placer refuses a gap that
# no listed cell fits.
filler_placement -prefix DECAP_ $::env(DECAP_CELLS)

# Tie their supply pins to the rails
global_connect
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
    incr count
  }
}
puts "decap probe: $count decap cells placed ahead of detailed routing"
