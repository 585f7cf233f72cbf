# ==============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "scan swap: no net scan_en in $design"
}

set swapped   0
set inverted  0
set left_out  {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # DFFHQN has the polarity of SDFH (QN = !D), so it swaps pin for pin.
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    set output_pin QN
  } elseif {[regexp {^DFFHQ(x4)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    set output_pin Q
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend left_out "[$inst getName] ($master_name)"
    continue
  } else {
    continue
  }

  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${flavor}]
  set name        [$inst getName]
  set clock_net   [[$inst findITerm CLK] getNet]
  set data_net    [[$inst findITerm D] getNet]
  set output_net  [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D]   connect $data_net
  [$scan_inst findITerm SE]  connect $scan_enable_net

  # Q flops get an inverter behind QN to keep the stored value's sense.
  if {$output_pin eq "Q"} {
    set qn_net   [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_${flavor}] ${name}_inverter]
    [$scan_inst findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    if {$output_net ne "NULL"} { [$inverter findITerm Y] connect $output_net }
    incr inverted
  } elseif {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  incr swapped
}

puts "scan swap: $swapped flops to SDFH, $inverted of them with an output inverter"
foreach item $left_out {
  puts "scan swap: no scan twin, left out: $item"
}
