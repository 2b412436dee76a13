# The routing-violation check of the detailed-routing and repair stages (flow/checks.tcl) must fail on
# a router log that ends with violations, and on one with no count, and pass one that ends at zero.
# openroad -no_init -exit tests/faults/route_violations.tcl
source flow/checks.tcl
set cases {
  fail "\[INFO DRT-0199\]   Number of violations = 409.\n\[INFO DRT-0199\]   Number of violations = 17.\n"
  fail "\[INFO DRT-0195\] Start 0th optimization iteration.\n"
  pass "\[INFO DRT-0199\]   Number of violations = 17.\n\[INFO DRT-0199\]   Number of violations = 0.\n"
}
set wrong 0
foreach {expected log} $cases {
  set got [expr {[catch {check_route_violations [subst -nocommands -novariables $log]} message] ? "fail" : "pass"}]
  puts "expected $expected, got $got: $message"
  if {$got ne $expected} {
    incr wrong
  }
}
if {$wrong} {
  error "the routing-violation check judged $wrong planted logs wrongly"
}
puts "ROUTE CHECK FAULTS PASS"
