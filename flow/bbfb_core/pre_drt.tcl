# Top decap before detailed routing

# Fill the free sites with decap cells ahead of the router
# Decap cells placed as fillers after routing can meet routed Metal1 and break
# the kit's rule M1.b, where placed ahead of the router they are routed round.
# The list ends in fill cells, since the placer refuses a gap that no listed
# cell fits.
filler_placement -prefix DECAP_ $::env(TOP_DECAP_CELLS)
global_connect
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
    incr decaps
  }
}
puts "decap: $decaps decap cells placed ahead of detailed routing"
