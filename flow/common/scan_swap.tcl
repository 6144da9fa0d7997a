# PLAIN FLOPS TO SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    continue
  }
  lassign $twin twin_name needs_inverter
  set name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  if {$needs_inverter} {
    set out_net [[$inst findITerm Q] getNet]
  } else {
    set out_net [[$inst findITerm QN] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} [list D $d_net CLK $clk_net SE $scan_en_net] {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {$needs_inverter && $out_net ne "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster $SCAN_INVERTER_CELL] "${name}_scan_inv"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $out_net
    incr inverted
  } elseif {$out_net ne "NULL" && !$needs_inverter} {
    [$scan_inst findITerm QN] connect $out_net
  }
  incr swapped
}

# CLOCK GATE TEST ENABLES
# A gate whose test enable is tied off gets scan_en, so that shift clocks every flop behind it.
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  set tied 1
  if {$net ne "NULL"} {
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    if {$net ne "NULL"} {
      $se disconnect
    }
    $se connect $scan_en_net
    incr gates
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
puts "scan: $swapped flops swapped, $inverted with an output inverter, $gates clock gate test enables on scan_en"
