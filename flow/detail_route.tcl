# ANTENNAS AFTER DETAILED ROUTING
# The diodes for the long nets go in on the global routes (global_route.tcl).
# What detailed routing leaves (37 nets on run c3) is repaired here by the
# stock rounds after detailed routing, each a diode per violating pin and a
# detailed route of the changed nets. Tried on c3's routed database (an
# analysis session, not a flow stage): the first round put 72 diodes in and
# routed to no violation in 7 minutes, leaving 5 nets; the second put 7 in.
# On run r40, before the repair on the global routes, the same rounds had
# 374 diodes to route and did not converge. The repair keeps the margin of
# 20% under each antenna ratio that the global-route repair keeps.
if {[info commands pec_stock_repair_antennas] eq ""} {
  rename repair_antennas pec_stock_repair_antennas
  proc repair_antennas {args} {
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin 20
    }
    pec_stock_repair_antennas {*}$args
  }
}
