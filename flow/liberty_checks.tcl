# The setup and hold constraints at the inputs of a timing model that write_timing_model wrote:
# for each line that holds one, its index in the list of the file's lines, and the port, related
# clock, check (setup or hold), the input's edge (rise or fall) and the value (ps)
proc input_check_lines {lines} {
  set found {}
  set port ""
  set clock ""
  set kind ""
  set index -1
  foreach line $lines {
    incr index
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> port]} {
      set clock ""
      set kind ""
    } elseif {[regexp {^\s*related_pin : "(\w+)";$} $line -> clock]} {
      set kind ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;$} $line -> kind]} {
      set edges {rise fall}
    } elseif {$kind ne "" && [regexp {^\s*values\("(\S+)"\);$} $line -> value]} {
      dict set found $index [list $port $clock $kind [lindex $edges 0] $value]
      set edges [lrange $edges 1 end]
      if {![llength $edges]} {
        set kind ""
      }
    }
  }
  return $found
}
