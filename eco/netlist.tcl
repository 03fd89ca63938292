# Flat netlist as Yosys writes it: one cell a block, one pin a line, no assign. Names are
# returned as the database spells them (an escaped name keeps its brackets as \[ and \]).
proc netlist_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $text 1 end]]
  }
  return $text
}

# dict with cells (name: master), pins (name: pin net ...), kept (kept net names) and ports
proc read_netlist {path} {
  set cells {}
  set pins {}
  set kept {}
  set ports {}
  set keep 0
  set cell ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$cell ne ""} {
      if {[regexp {^\s*\.(\w+)\(\{(.*)\}\),?\s*$} $line -> pin nets]} {
        set bits [regexp -all -inline {\\\S+\s|[^,\s]+} $nets]
        set bit [llength $bits]
        foreach net $bits {
          dict lappend pins $cell "$pin\[[incr bit -1]\]" [netlist_name $net]
        }
      } elseif {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
        dict lappend pins $cell $pin [netlist_name $net]
      } elseif {[regexp {^\s*\);} $line]} {
        set cell ""
      } else {
        close $file
        error "netlist line not understood in $cell: $line"
      }
      continue
    }
    if {[regexp {^\s*\(\*\s*keep\s*=} $line]} {
      set keep 1
    } elseif {[regexp {^\s*\(\*} $line]} {
      continue
    } elseif {[regexp {^\s*wire\s+(\[\d+:\d+\]\s+)?(\\\S+\s|\S+)\s*;} $line -> range net]} {
      if {$keep} {
        if {$range ne ""} {
          close $file
          error "kept bus $net is not supported"
        }
        lappend kept [netlist_name $net]
      }
      set keep 0
    } elseif {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+\s|\S+)\s*;} $line -> direction range msb lsb port]} {
      set port [netlist_name $port]
      if {$range eq ""} {
        dict set ports $port $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$port\[$bit\]" $direction
        }
      }
      set keep 0
    } elseif {[regexp {^\s*(\w+)\s+(\\\S+\s|\S+)\s*\(\s*$} $line -> master name]} {
      set cell [netlist_name $name]
      dict set cells $cell $master
      dict set pins $cell {}
      set keep 0
    } else {
      set keep 0
    }
  }
  close $file
  return [dict create cells $cells pins $pins kept $kept ports $ports]
}
