# GATE NETLIST READER
# Reads a flat structural netlist of one module, as synthesis writes it, into a dict:
# ports (name -> direction, bits), cells (name -> master and pin -> net), aliases (net ->
# net, from assign statements). Anything else in the file is an error, so that no
# statement is skipped.
proc netlist_name {word} {
  set word [string trim $word]
  if {[string index $word 0] eq "\\"} {
    set word [string range $word 1 end]
  }
  return $word
}

proc read_gate_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  set ports [dict create]
  set cells [dict create]
  set aliases [dict create]
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module (\S+?) ?\(} $statement -> name]} {
      set module $name
      continue
    }
    if {$statement eq "endmodule"} {
      continue
    }
    if {[regexp {^(input|output|wire) (\[(\d+):(\d+)\] )?(.+)$} $statement -> kind - msb lsb names]} {
      if {$kind eq "wire"} {
        continue
      }
      foreach name [split $names ","] {
        set name [netlist_name $name]
        if {$msb eq ""} {
          dict set ports $name [list $kind ""]
        } else {
          set bits {}
          for {set bit $lsb} {$bit <= $msb} {incr bit} {
            lappend bits "$name\[$bit\]"
          }
          dict set ports $name [list $kind $bits]
        }
      }
      continue
    }
    if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
      dict set aliases [netlist_name $left] [netlist_name $right]
      continue
    }
    if {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> master name body]} {
      set pins [dict create]
      foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
        dict set pins $pin [netlist_name $net]
      }
      if {[dict size $pins] == 0} {
        error "netlist: no pin in $name of $path"
      }
      dict set cells [netlist_name $name] [list $master $pins]
      continue
    }
    error "netlist: statement not read in $path: $statement"
  }
  if {$module eq ""} {
    error "netlist: no module in $path"
  }
  return [dict create module $module ports $ports cells $cells aliases $aliases]
}

# Bits of a port in the order of the netlist's declaration
proc netlist_port_bits {netlist} {
  set bits [dict create]
  dict for {name port} [dict get $netlist ports] {
    lassign $port direction names
    if {$names eq ""} {
      set names [list $name]
    }
    foreach bit $names {
      dict set bits $bit $direction
    }
  }
  return $bits
}
