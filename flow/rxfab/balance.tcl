source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl

# LANE BALANCE
# A lane within BALANCE_TOLERANCE of the top registers' mean keeps its chain. The rest of the
# 10 ps goal covers what the later stages and the lane's own swap may move.
set BALANCE_TOLERANCE 4.0       ;# ps, predicted flat offset
set BALANCE_ROUNDS 4
set BALANCE_TAP_REACH 50.0      ;# um from the lane pin to the driver of a candidate tap
set BALANCE_BUFFERS {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
  BUFx12_ASAP7_75t_R}
set BALANCE_INVERTERS {INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R INVx4_ASAP7_75t_R INVx6_ASAP7_75t_R INVx8_ASAP7_75t_R \
  INVx11_ASAP7_75t_R}
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/eco_reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
set metrics_file [open $::env(REPORTS_DIR)/5_balance.tsv w]
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]
set lane_insts [lane_instances]

# FLAT OFFSETS
# Each lane's core registers against the top registers' mean, from flat timing of this
# routed top at SS with the lanes' own netlist and parasitics
set flat [dict create]
set file [open $::env(BALANCE_OFFSETS)]
set header [gets $file]
if {$header ne "lane\tpins\tmean_ps\ttop_mean_ps\toffset_ps"} {
  error "balance: $::env(BALANCE_OFFSETS) starts with '$header'"
}
while {[gets $file line] >= 0} {
  lassign [split $line \t] lane - - - offset
  if {![string is double -strict $offset]} {
    error "balance: no offset in '$line' of $::env(BALANCE_OFFSETS)"
  }
  dict set flat $lane $offset
}
close $file
dict for {index inst} $lane_insts {
  if {![dict exists $flat [$inst getName]]} {
    error "balance: no flat offset for [$inst getName] in $::env(BALANCE_OFFSETS)"
  }
}
if {[dict size $flat] != [dict size $lane_insts]} {
  error "balance: [dict size $flat] offsets for [dict size $lane_insts] lanes"
}

# LANE VIEW
# The lane's registers follow its pin by the view's clock tree delay, which grows by about a
# third of the pin's slew. The delay is the midpoint of the rising min and max clock tree
# paths, read at the pin's slew.
proc view_clock_tree_table {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  regexp {time_unit\s*:\s*"?1(\w+)"?} $text -> unit
  set scale [dict get {ps 1.0 ns 1000.0} $unit]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "balance: no pin $pin in $lib_file"
  }
  set next [string first "    pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$next < 0 ? "end" : $next}]]
  set rows {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \[\{\]\\s*values\\(\"(\[^\"\]*)\""
    if {![regexp $pattern $body -> template values]} {
      error "balance: no ${kind}_clock_tree_path table on $pin in $lib_file"
    }
    if {![regexp "lu_table_template\\($template\\) \[\{\]\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
      error "balance: no slew index for $template in $lib_file"
    }
    set slews [lmap value [split $index ,] {expr {$value * $scale}}]
    lappend rows [lmap value [split $values ,] {expr {$value * $scale}}]
  }
  if {[llength $slews] < 2 || [llength $slews] != [llength [lindex $rows 0]]} {
    error "balance: clock tree table of $pin in $lib_file has [llength $slews] slews"
  }
  list $slews [lmap low [lindex $rows 0] high [lindex $rows 1] {expr {($low + $high) / 2.0}}]
}

proc view_delay {slew} {
  lassign $::view_table slews delays
  set i 0
  while {$i < [llength $slews] - 2 && $slew > [lindex $slews [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $slews $i [expr {$i + 1}]] x0 x1
  lassign [lrange $delays $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set view_table [view_clock_tree_table [lindex $::env(BLOCK_LIB_FILES) 0] core_clk]

# The lane's registers by this model, and the top registers' mean, with the lane pins
# left out as flat timing leaves them out
proc lane_reading {index} {
  set pin [get_pins [[dict get $::lane_insts $index] getName]/core_clk]
  expr {[clock_pin_latency $pin core_clk] + [view_delay [get_property $pin slew_max_rise]]}
}

proc top_mean {} {
  set lane_pins [lmap inst [dict values $::lane_insts] {string cat [$inst getName] /core_clk}]
  set sum 0.0
  set count 0
  foreach item [clock_latencies core_clk] {
    lassign $item name latency
    if {$name ni $lane_pins} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  set ::top_count $count
  expr {$sum / $count}
}

# A chain or branch buffer on a net that also clocks top registers loads it and delays them.
# The top registers' mean then moves by the delay at one of their loads on that net, weighed
# by their share of the top registers: in a trial, chains resized on such nets moved the mean
# by 12 ps in one round.
proc registers_below {net} {
  global registers_memo
  set name [$net getName]
  if {[dict exists $registers_memo $name]} {
    return [dict get $registers_memo $name]
  }
  dict set registers_memo $name 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::LANE_MASTER || [string match lane_clock_balance* [$inst getName]]} {
      continue
    }
    incr count [load_registers $inst]
  }
  dict set registers_memo $name $count
  return $count
}

proc load_registers {inst} {
  if {[is_register_master [$inst getMaster]]} {
    return 1
  }
  set count 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      incr count [registers_below [$output getNet]]
    }
  }
  return $count
}
set registers_memo [dict create]

# Shared nets that hold a chain or a branch buffer, each as {load share arrival}
proc read_references {} {
  global references
  set nets [dict create]
  dict for {index inst} $::lane_insts {
    set tap [lindex [lane_chain $index] 0]
    if {![lane_only $tap]} {
      dict set nets [$tap getName] $tap
    }
  }
  foreach {inst lanes} $::branches {
    set net [[$inst findITerm A] getNet]
    dict set nets [$net getName] $net
  }
  set references {}
  dict for {name net} $nets {
    set best {}
    set total 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq $::LANE_MASTER
          || [string match lane_clock_balance* [$inst getName]]} {
        continue
      }
      set count [load_registers $inst]
      incr total $count
      if {$best eq "" || $count > [lindex $best 1]} {
        set best [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $count]
      }
    }
    if {$best ne "" && $total > 0} {
      set pin [lindex $best 0]
      lappend references [list $pin [expr {double($total) / $::top_count}] [clock_pin_latency $pin core_clk] $name]
    }
  }
}

proc read_top {} {
  set ::top [top_mean]
  read_references
}

proc top_now {} {
  set mean $::top
  foreach reference $::references {
    lassign $reference pin share arrival
    set mean [expr {$mean + $share * ([clock_pin_latency $pin core_clk] - $arrival)}]
  }
  return $mean
}

# How a lane's chain moves its shared tap net: {net delay share}, or nothing on a net that
# clocks lanes alone
proc tap_delta {index} {
  set tap [[lindex [lane_chain $index] 0] getName]
  foreach reference $::references {
    lassign $reference pin share arrival net
    if {$net eq $tap} {
      return [list $net [expr {[clock_pin_latency $pin core_clk] - $arrival}] $share]
    }
  }
  return {}
}

# Offset that flat timing would read, from this model and the lane's calibration
proc predicted {index} {
  expr {[lane_reading $index] - [top_now] + [dict get $::calibration $index]}
}

# A single read for both corners left the fast corner's hold off.
proc read_extraction {} {
  extract_parasitics -for_timing
  write_spef $::env(RESULTS_DIR)/5_balance.spef
  foreach corner $::HOLD_CORNERS {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_balance.spef
  }
}

proc worst_slacks {label} {
  set slacks [dict create]
  foreach {scene delay check} {SS max setup FF min hold} {
    set path [find_timing_paths -scenes [get_scenes $scene] -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [format %.1f [get_property [lindex $path 0] slack]]
    metric ${check}_ps:$label:$scene $slack
    dict set slacks $scene $slack
  }
  return $slacks
}

# CHAINS
# The chain in front of a lane pin, the cell at the tap first, and its tap. The tree stage
# names its cells lane_clock_balance.
proc lane_chain {index} {
  set iterm [[dict get $::lane_insts $index] findITerm core_clk]
  set net [$iterm getNet]
  set cells {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [lindex $driver 0] eq "port"} {
      break
    }
    set inst [$driver getInst]
    if {![string match lane_clock_balance* [$inst getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  list $net $cells
}

proc chain_text {tap masters} {
  set names [lmap master $masters {regsub {_ASAP7_75t_R$} $master {}}]
  string cat [$tap getName] " > " [expr {[llength $names] ? [join $names " > "] : "pin"}]
}

# Every lane draws its chain from a pool: its own cells first, then cells made beside the
# pin when a trial needs more. Each cell keeps its output net.
proc set_chain {index tap masters} {
  global pools db
  set iterm [[dict get $::lane_insts $index] findITerm core_clk]
  lassign [dict get $pools $index] cells nets
  lassign [iterm_center $iterm] x y
  while {[llength $cells] < [llength $masters]} {
    lappend cells [new_inst [lindex $masters [llength $cells]] lane_clock_balance $x [expr {$y + 2.0}]]
    lappend nets [new_net lane_clock_balance_net]
  }
  dict set pools $index [list $cells $nets]
  $iterm disconnect
  foreach cell $cells {
    foreach name {A Y} {
      if {[[$cell findITerm $name] getNet] ne "NULL"} {
        [$cell findITerm $name] disconnect
      }
    }
  }
  set feed $tap
  for {set k 0} {$k < [llength $masters]} {incr k} {
    set cell [lindex $cells $k]
    set master [$db findMaster [lindex $masters $k]]
    if {[$cell getMaster] ne $master} {
      $cell swapMaster $master
    }
    [$cell findITerm A] connect $feed
    set feed [lindex $nets $k]
    [$cell findITerm Y] connect $feed
  }
  $iterm connect $feed
}

proc set_masters {index masters} {
  global pools db
  set cells [lindex [dict get $pools $index] 0]
  for {set k 0} {$k < [llength $masters]} {incr k} {
    set master [$db findMaster [lindex $masters $k]]
    if {[[lindex $cells $k] getMaster] ne $master} {
      [lindex $cells $k] swapMaster $master
    }
  }
}

# Cells that the pool holds beyond a chain's length are destroyed with their nets.
proc trim_pool {index length} {
  global pools
  lassign [dict get $pools $index] cells nets
  foreach cell [lrange $cells $length end] net [lrange $nets $length end] {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  dict set pools $index [list [lrange $cells 0 [expr {$length - 1}]] [lrange $nets 0 [expr {$length - 1}]]]
}

# Masters for a chain of a given length. Two inverters give delays between those of no cell
# and of two buffers.
proc chain_choices {length} {
  global BALANCE_BUFFERS BALANCE_INVERTERS
  switch $length {
    0 { return {{}} }
    1 { return [lmap buffer $BALANCE_BUFFERS {list $buffer}] }
  }
  set choices {}
  foreach cells [list $BALANCE_BUFFERS $BALANCE_INVERTERS] {
    foreach first $cells {
      foreach second $cells {
        lappend choices [list $first $second]
      }
    }
  }
  return $choices
}

# The lane pin and the inputs inside the chain keep within the tree's slew limit. The input
# at the tap has the tree's own slew, which reaches 60 ps at chains far from their tap.
proc slews_ok {index} {
  set inst [dict get $::lane_insts $index]
  set pins [list [get_pins [$inst getName]/core_clk]]
  foreach cell [lrange [lindex [lane_chain $index] 1] 1 end] {
    lappend pins [get_pins [$cell getName]/A]
  }
  foreach pin $pins {
    if {[get_property $pin slew_max] > $::CTS_MAX_SLEW} {
      return 0
    }
  }
  return 1
}

# TAPS
# Nets of the core tree ahead of any clock gate, from the clock port through the tree's
# buffers. The balance chains are no part of it.
proc tree_nets {} {
  set root [[$::block findBTerm core_clk] getNet]
  set found [list $root]
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match lane_clock_balance* [$inst getName]]
            || ![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found $output
          lappend next $output
        }
      }
    }
    set front $next
  }
  return $found
}

# A net clocks lanes alone when its loads are lane pins, balance chains and tree buffers of
# such nets. Only such nets, and the lane's own tap, may take a chain, because a load on a
# net that clocks top registers delays them: moving four chains one level up the tree made
# the top registers 13.5 ps later and took their hold at FF from 5.7 to 0.0 ps.
proc lane_only {net} {
  global lane_only_nets
  set name [$net getName]
  if {[dict exists $lane_only_nets $name]} {
    return [dict get $lane_only_nets $name]
  }
  set only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::LANE_MASTER && [[$iterm getMTerm] getName] eq "core_clk"} {
      continue
    }
    if {[string match lane_clock_balance* [$inst getName]] || [regexp {^(BUF|CKBUF)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lane_only $output]} {
        continue
      }
    }
    set only 0
    break
  }
  dict set lane_only_nets $name $only
  return $only
}
set lane_only_nets [dict create]

proc tap_candidates {index tap} {
  global BALANCE_TAP_REACH
  set iterm [[dict get $::lane_insts $index] findITerm core_clk]
  lassign [iterm_center $iterm] x y
  set taps [list $tap]
  foreach net $::tree {
    set driver [net_driver $net]
    if {$driver eq "" || [lindex $driver 0] eq "port" || $net in $taps || ![lane_only $net]} {
      continue
    }
    lassign [inst_center [$driver getInst]] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $BALANCE_TAP_REACH} {
      lappend taps $net
    }
  }
  return $taps
}

# Lanes that a net clocks, by index
proc lanes_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::LANE_MASTER} {
      dict for {index lane} $::lane_insts {
        if {$lane eq $inst} {
          lappend found $index
        }
      }
    } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[lanes_below [[$inst findITerm Y] getNet]]
    }
  }
  lsort -integer -unique $found
}

# The lanes' branch buffers: tree buffers on a net that also clocks top registers, which
# drive a net that clocks lanes alone. A swap of one moves all its lanes alike.
proc lane_branches {} {
  set branches {}
  foreach net $::tree {
    set driver [net_driver $net]
    if {$driver eq "" || [lindex $driver 0] eq "port" || ![lane_only $net]} {
      continue
    }
    set inst [$driver getInst]
    if {[lane_only [[$inst findITerm A] getNet]]} {
      continue
    }
    lappend branches $inst [lanes_below $net]
  }
  return $branches
}

# The entry of a candidate list {offset tap masters} nearest the mean after a shift
proc nearest {list shift} {
  set best {}
  foreach entry $list {
    if {$best eq "" || abs([lindex $entry 0] + $shift) < abs([lindex $best 0] + $shift)} {
      set best $entry
    }
  }
  return $best
}

# WIRING BEFORE
# A net's wiring is known by its length and shape count, so that a net that the router
# moved without being asked is counted too.
proc wire_states {} {
  set states [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set states [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $states
}
set wires_before [wire_states]
set cells_start [cell_state $block]

# STARTING POINT
read_extraction
set top [top_mean]
set top_start $top
set references {}
set calibration [dict create]
set pools [dict create]
set original [dict create]
set start_offset [dict create]
dict for {index inst} $lane_insts {
  set name [$inst getName]
  dict set start_offset $index [dict get $flat $name]
  dict set calibration $index [expr {[dict get $flat $name] - ([lane_reading $index] - $top)}]
  lassign [lane_chain $index] tap cells
  dict set pools $index [list $cells [lmap cell $cells {[$cell findITerm Y] getNet}]]
  dict set original $index [list $tap [lmap cell $cells {[$cell getMaster] getName}]]
  puts "balance: lane $index flat [format %+.1f [dict get $flat $name]] ps, calibration\
    [format %+.1f [dict get $calibration $index]] ps, chain [chain_text {*}[dict get $original $index]]"
}
metric top_mean_before_ps [format %.1f $top]
set slacks_before [worst_slacks before]
set tree [tree_nets]
puts "balance: [llength $tree] nets in the core tree ahead of the clock gates"

# ROUNDS
# Each round lists the chains that each lane could take, chooses the masters of the lanes'
# branch buffers and every lane's chain, applies the choices, routes their nets again and
# reads the routed top back. A swap of masters keeps the wires, so masters are timed on the
# extracted wires. A new tap or length changes wires, so those are timed on placement
# estimates, offset for each lane by what the estimate misses on its chain as it stands; the
# next round reads the routed result.
set rounds 0
set rerouted [dict create]
set markers 0
set branches [lane_branches]
read_references
foreach reference $references {
  lassign $reference pin share
  puts "balance: top registers' mean follows [get_full_name $pin] with a share of [format %.3f $share]"
}
puts "balance: branch buffers [join [lmap {inst lanes} $branches {string cat [$inst getName] " (lanes $lanes)"}] {, }]"
set grouped [concat {*}[lmap {inst lanes} $branches {set lanes}]]
for {set round 1} {$round <= $BALANCE_ROUNDS} {incr round} {
  set current [dict create]
  set offsets [dict create]
  dict for {index inst} $lane_insts {
    lassign [lane_chain $index] tap cells
    dict set current $index [list $tap [lmap cell $cells {[$cell getMaster] getName}]]
    dict set offsets $index [predicted $index]
  }
  set start_round $offsets
  set current_branches [lmap {inst lanes} $branches {[$inst getMaster] getName}]
  set open [lmap index [dict keys $offsets] {
    expr {abs([dict get $offsets $index]) > $BALANCE_TOLERANCE ? $index : [continue]}}]
  if {[llength $open] == 0} {
    break
  }

  # A branch buffer moves its lanes alike: the mean shift of each master against the
  # present one
  set shifts [dict create]
  foreach {inst lanes} $branches before $current_branches {
    if {![llength [lmap index $lanes {expr {$index in $open ? $index : [continue]}}]]} {
      continue
    }
    lappend open {*}$lanes
    foreach master $BALANCE_BUFFERS {
      $inst swapMaster [$db findMaster $master]
      if {[tcl::mathop::* {*}[lmap index $lanes {slews_ok $index}]]} {
        set moved [lmap index $lanes {expr {[predicted $index] - [dict get $offsets $index]}}]
        dict set shifts [$inst getName] $master [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
      }
    }
    $inst swapMaster [$db findMaster $before]
  }
  set open [lsort -integer -unique $open]

  # Masters on each open lane's chain as it stands
  set candidates [dict create]
  foreach index $open {
    lassign [dict get $current $index] tap masters
    foreach trial [chain_choices [llength $masters]] {
      set_masters $index $trial
      if {[slews_ok $index]} {
        dict lappend candidates $index [list [predicted $index] $tap $trial 1 [tap_delta $index]]
      }
    }
    set_masters $index $masters
    dict lappend candidates $index [list [dict get $offsets $index] $tap $masters 1 [tap_delta $index]]
  }

  # New taps and lengths for each open lane, one lane at a time
  estimate_parasitics -placement
  read_top
  foreach index $open {
    lassign [dict get $current $index] tap masters
    set estimate_error [expr {[dict get $offsets $index] - [predicted $index]}]
    set taps [tap_candidates $index $tap]
    puts "balance: round $round lane $index taps [join [lmap net $taps {$net getName}] {, }]"
    foreach candidate $taps {
      for {set length 0} {$length <= 2} {incr length} {
        if {$candidate eq $tap && $length == [llength $masters]} {
          continue
        }
        set_chain $index $candidate [lindex [chain_choices $length] 0]
        estimate_parasitics -placement
        foreach trial [chain_choices $length] {
          set_masters $index $trial
          if {[slews_ok $index]} {
            set offset [expr {[predicted $index] + $estimate_error}]
            dict lappend candidates $index [list $offset $candidate $trial 0 [tap_delta $index]]
          }
        }
      }
    }
    set_chain $index $tap $masters
    trim_pool $index [llength $masters]
  }

  # CHOICE
  # Each lane takes the chain nearest the top registers' mean. On a branch, the branch
  # master and its lanes' chains are chosen together, for the least worst lane. A new branch
  # master goes only with chains that keep their tap and length, because its shift was read
  # with the present loads: in a trial, a weaker branch buffer chosen together with two lanes
  # wired straight to its net left them 34 and 40 ps late.
  # Chains on one shared net move each other and the top registers: each lane's choice is
  # read again with the others' delay on the net, a few times over.
  set chosen_chains [dict create]
  set chosen_branches $current_branches
  set single [lmap index $open {expr {$index in $grouped ? [continue] : $index}}]
  foreach index $single {
    dict set chosen_chains $index [nearest [dict get $candidates $index] 0.0]
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach index $single {
      set best {}
      foreach entry [dict get $candidates $index] {
        set shift 0.0
        foreach other $single {
          lassign [lindex [dict get $chosen_chains $other] 4] net delay share
          if {$other == $index || $net eq ""} {
            continue
          }
          set same [expr {[lindex $entry 4 0] eq $net ? 1.0 : 0.0}]
          set shift [expr {$shift + $delay * ($same - $share)}]
        }
        set moved [lreplace $entry 0 0 [expr {[lindex $entry 0] + $shift}]]
        if {$best eq "" || abs([lindex $moved 0]) < abs([lindex $best 0])} {
          set best $moved
        }
      }
      dict set chosen_chains $index $best
    }
  }
  set position 0
  foreach {inst lanes} $branches {
    if {[dict exists $shifts [$inst getName]]} {
      set best {}
      set masters [dict get $shifts [$inst getName]]
      set present [lindex $current_branches $position]
      dict for {master shift} [dict merge [dict create $present 0.0] $masters] {
        set picks [lmap index $lanes {nearest [lmap entry [dict get $candidates $index] {
          expr {$master eq $present || [lindex $entry 3] ? $entry : [continue]}}] $shift}]
        set worst [tcl::mathfunc::max {*}[lmap pick $picks {expr {abs([lindex $pick 0] + $shift)}}]]
        if {$best eq "" || $worst < [lindex $best 0] - 0.1} {
          set best [list $worst $master $shift $picks]
        }
      }
      lassign $best worst master shift picks
      lset chosen_branches $position $master
      foreach index $lanes pick $picks {
        dict set chosen_chains $index [list [expr {[lindex $pick 0] + $shift}] {*}[lrange $pick 1 2]]
      }
    }
    incr position
  }

  # Choices against the round's start
  set choices [dict create]
  dict for {index pick} $chosen_chains {
    lassign $pick offset tap masters
    dict set offsets $index $offset
    if {[list $tap $masters] ne [dict get $current $index]} {
      dict set choices $index [list $tap $masters]
    }
  }
  if {[dict size $choices] == 0 && $chosen_branches eq $current_branches} {
    break
  }

  # APPLY
  # The search has left the round's start in place, so the router follows every change made
  # from here.
  incr rounds
  set cells_before [cell_state $block]
  set nets_before [net_state $block]
  global_route -start_incremental
  foreach {inst lanes} $branches master $chosen_branches before $current_branches {
    if {$master ne $before} {
      puts "balance: round $round branch [$inst getName] $before -> $master"
      $inst swapMaster [$db findMaster $master]
    }
  }
  dict for {index chosen} $choices {
    puts "balance: round $round lane $index [format %+.1f [dict get $start_round $index]] ps,\
      [chain_text {*}[dict get $current $index]] -> [chain_text {*}$chosen], [format %+.1f [dict get $offsets $index]] ps\
      foreseen"
    set_chain $index {*}$chosen
  }
  dict for {index inst} $lane_insts {
    trim_pool $index [llength [lindex [lane_chain $index] 1]]
  }
  global_connect

  # Unchanged cells are locked, so that only new and resized cells are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_start $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTE
  # Nets of new, resized or moved cells and nets whose pins changed lose their wires and are
  # routed again; the detailed router keeps the other wires. A pin that it finds without
  # access (DRT-1231) can be on a net that was not touched: such nets are routed again too.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_state $block] {
    if {![dict exists $touched $name] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins)} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] 1
  }
  puts "balance: round $round routes [dict size $touched] nets again"
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_balance_drc.rpt
  set route_args [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $drc_report -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s:'"]+/[^\s:'"]+} $message] {
      foreach net [get_nets -quiet -of_objects [get_pins -quiet $word]] {
        lappend blocked [$block findNet [get_full_name $net]]
      }
    }
    if {[llength $blocked] == 0} {
      error "balance: DRT-1231 names no pin of a net: $message"
    }
    puts "balance: [llength $blocked] nets without pin access routed again"
    global_route -start_incremental
    foreach net $blocked {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted [$net getName] 1
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel

  # ROUTED RESULT
  read_extraction
  read_top
  puts "balance: round $round top registers' mean [format %.1f $top] ps"
  dict for {index inst} $lane_insts {
    puts "balance: round $round lane $index [format %+.1f [predicted $index]] ps on the routed wires,\
      reading [format %.1f [lane_reading $index]] ps"
  }
}
# The last round's search may have left placement estimates in place.
read_extraction
read_top
if {$markers > 0} {
  error "balance: $markers router markers left, see $::env(REPORTS_DIR)/5_balance_drc.rpt"
}
write_db $::env(RESULTS_DIR)/5_balance.odb

# CHANGES
set added 0
set removed 0
set resized 0
set moved 0
set cells_end [cell_state $block]
dict for {name state} $cells_end {
  if {![dict exists $cells_start $name]} {
    incr added
  } elseif {[lindex [dict get $cells_start $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $cells_start $name] ne $state} {
    incr moved
  }
}
dict for {name state} $cells_start {
  if {![dict exists $cells_end $name]} {
    incr removed
  }
}
set wires_after [wire_states]
set changed 0
set unasked 0
dict for {name state} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} {
    incr changed
    if {![dict exists $rerouted $name]} {
      incr unasked
    }
  }
}
set taps_moved 0
dict for {index inst} $lane_insts {
  lassign [lane_chain $index] tap cells
  if {$tap ne [lindex [dict get $original $index] 0]} {
    incr taps_moved
  }
}
metric balance_rounds $rounds
metric balance_cells_added $added
metric balance_cells_removed $removed
metric balance_cells_resized $resized
metric balance_cells_moved $moved
metric balance_taps_moved $taps_moved
metric nets_rerouted [dict size $rerouted]
metric nets_with_new_wiring $changed
metric other_nets_with_new_wiring $unasked
metric router_markers $markers

# REPORT
set slacks_after [worst_slacks after]
metric top_mean_after_ps [format %.1f $top]
set report [open $::env(REPORTS_DIR)/5_balance.rpt w]
puts $report "Lane core registers against the top registers' mean at SS, in ps. Before: flat timing of the\
  routed top. After: this stage's extraction with the lane view at the pin's slew and each lane's\
  calibration against flat timing."
puts $report ""
puts $report [format "%-5s %8s %11s  %-44s %s" lane before calibration "chain before" "chain after, offset after"]
set offsets {}
dict for {index inst} $lane_insts {
  set after [predicted $index]
  lappend offsets $after
  lassign [lane_chain $index] tap cells
  set masters [lmap cell $cells {[$cell getMaster] getName}]
  metric lane_balance_offset_ps:$index [format %.1f $after]
  puts $report [format "%-5s %8s %11s  %-44s %s, %s" $index [format %+.1f [dict get $start_offset $index]] \
    [format %+.1f [dict get $calibration $index]] [chain_text {*}[dict get $original $index]] \
    [chain_text $tap $masters] [format %+.1f $after]]
}
set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
metric lane_balance_spread_ps [format %.1f $spread]
puts $report ""
puts $report "Top registers' mean: [format %.1f $top_start] ps before, [format %.1f $top] ps after; spread of the\
  lanes after: [format %.1f $spread] ps."
puts $report "Rounds: $rounds. Cells added $added, removed $removed, resized $resized, moved $moved; taps moved\
  $taps_moved."
puts $report "Nets routed again: [dict size $rerouted]; nets whose wiring changed: $changed, $unasked of them not\
  asked for; router markers: $markers."
puts $report "Worst setup at SS: [dict get $slacks_before SS] ps before, [dict get $slacks_after SS] ps after;\
  worst hold at FF: [dict get $slacks_before FF] ps before, [dict get $slacks_after FF] ps after (flow constraints)."
metric balance_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
puts $report "Stage time: [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min."
close $report
close $metrics_file
