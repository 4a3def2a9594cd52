# Routing below Metal5 in a routed layout

# Drop the guides of every net outside a list whose guides reach above Metal4, so that the
# router, held below Metal5, leaves their wires as they are. Other nets may still be moved.
proc hold_upper_nets {routed} {
  set top_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {$net in $routed} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        $net clearGuides
        incr held
        break
      }
    }
  }
  puts "nets held in place by their wires on Metal5 and above $held"
}
