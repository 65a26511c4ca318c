# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, whose QN equals that of the plain
# flop while SE is low. Flops with an asynchronous reset have no scan twin and stay as they are.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RLS]+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Clock gates from synthesis either tie their SE pin low or use it for part of the enable. A tied
# SE is moved to scan_en, and an OR with scan_en goes in front of a used one, so that every gated
# register shifts. The RTL's own gates (u_icg) bring their test enable with them.
proc synthesis_clock_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_icg [$inst getName]]}
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_area_delta {block} {
  set db [ord::get_db]
  set delta 0.0
  set dbu [$block getDefUnits]
  set or_master [$db findMaster OR2x2_ASAP7_75t_R]
  set or_area [expr {[$or_master getWidth] * [$or_master getHeight] / double($dbu * $dbu)}]
  foreach inst [$block getInsts] {
    if {[synthesis_clock_gate $inst]} {
      if {![tied_low [[$inst findITerm SE] getNet]]} {
        set delta [expr {$delta + $or_area}]
      }
      continue
    }
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue
    set scan [$db findMaster $twin]
    set delta [expr {$delta + ([$scan getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $delta
}

# The scan twin has two pins more, which swapMaster refuses, so each flop is rebuilt under its own
# name with its nets moved over.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr count
  }

  set gates 0
  set tied 0
  set ties {}
  set or_master [$db findMaster OR2x2_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if {![synthesis_clock_gate $inst]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {[tied_low $net]} {
      $pin disconnect
      $pin connect $enable
      if {$net ne "NULL"} {
        dict set ties [$net getName] $net
      }
      incr tied
      continue
    }
    set joined [odb::dbNet_create $block "scan_gate_$gates"]
    set gate [odb::dbInst_create $block $or_master "scan_gate_or_$gates"]
    $pin disconnect
    $pin connect $joined
    [$gate findITerm Y] connect $joined
    [$gate findITerm B] connect $enable
    if {$net ne "NULL"} {
      [$gate findITerm A] connect $net
    } else {
      [$gate findITerm A] connect $enable
    }
    incr gates
  }
  # Tie cells left without a load go.
  dict for {name net} $ties {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
  puts "SCAN $tied clock gates with SE on scan_en, $gates opened by an OR with scan_en"
  puts "SCAN swapped $count flops"
  return $count
}
