# Signal nets left without a route

# Neither the router nor an ECO counts a net that has lost or never got its
# wires, so every signal net with two or more pins must have one.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] signal nets without a route: [lrange $unrouted 0 9]"
}
puts "Every signal net with two or more pins has a route"
