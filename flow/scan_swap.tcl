# Scan flops in place of the plain ones

source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of its size and threshold, with the same name,
# D, CLK and QN, and SE on scan_en. SI stays open until the chains are stitched
# after placement. Flops that match SCAN_EXCLUDE (synchronizers) and flops
# without a scan twin (asynchronous reset) stay as they are, out of the chains.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set skip 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend excluded $name
    continue
  }

  set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set others [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
puts "Scan swap: $swapped flops swapped, [llength $excluded] excluded by name, $others other flops left"
foreach name $excluded {
  puts "  excluded $name"
}

write_checkpoint_files scan_swap
