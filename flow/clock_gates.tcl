# ==============================================================================
# clock_gates.tcl : test enable of every clock gate on scan_en
# ==============================================================================

# Gates inferred by synthesis come with their test enable tied low, which would
# stop their registers in scan shift. Each one is moved onto scan_en.
set block           [ord::get_db_block]
set scan_enable_net [$block findNet scan_en]
set gates           0
set moved           0

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  incr gates
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable_net} { continue }

  $test_enable disconnect
  $test_enable connect $scan_enable_net
  incr moved

  remove_unloaded_net $old_net
}
puts "clock gates: $gates, $moved of them moved onto scan_en"
