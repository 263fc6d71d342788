# Scan flops in place of the plain ones

source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc is_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every DFFHQN becomes the SDFH of its size and threshold, with the same name,
# D, CLK and QN, and SE on scan_en. SI stays open until the chains are stitched
# after placement. Flops that match SCAN_EXCLUDE (synchronizers) stay as they
# are, out of the chains.
set swapped 0
set muxed 0
set excluded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    continue
  }

  # Flops with an asynchronous clear
  # ASAP7 has no scan flop with a clear, so these keep their cell and get a
  # scan mux (AO22 with the inverted scan_en) ahead of D, named NAME_scan_mux,
  # whose A2 is the scan input. Their clear is ORed with scan_en, so it is
  # held off in shift and reaches the flop unchanged while scan_en is low.
  if {[regexp {^DFFASRHQN(x[0-9])_ASAP7_75t_(.*)$} $master -> size vt]} {
    if {[is_excluded $name]} {
      lappend excluded $name
      continue
    }
    set data [[$inst findITerm D] getNet]
    set clear [[$inst findITerm RESETN] getNet]
    if {$data eq "NULL" || $clear eq "NULL"} {
      error "$name has no D or RESETN net"
    }

    set select [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_select]
    set select_net [odb::dbNet_create $block ${name}_scan_select_output]
    [$select findITerm A] connect $scan_enable
    [$select findITerm Y] connect $select_net

    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
    set mux_net [odb::dbNet_create $block ${name}_scan_mux_output]
    [$inst findITerm D] disconnect
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm B1] connect $select_net
    [$mux findITerm B2] connect $data
    [$mux findITerm Y] connect $mux_net
    [$inst findITerm D] connect $mux_net

    set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_$vt] ${name}_scan_clear]
    set gate_net [odb::dbNet_create $block ${name}_scan_clear_output]
    [$inst findITerm RESETN] disconnect
    [$gate findITerm A] connect $clear
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gate_net
    [$inst findITerm RESETN] connect $gate_net
    incr muxed
    continue
  }

  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $master -> size vt]} {
    continue
  }
  if {[is_excluded $name]} {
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
set others [expr {$others - $muxed}]
puts "Scan swap: $swapped flops swapped, $muxed flops with a clear given a scan mux,\
  [llength $excluded] excluded by name, $others other flops left"
foreach name $excluded {
  puts "  excluded $name"
}

write_checkpoint_files scan_swap
