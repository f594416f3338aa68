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

# The delay arcs to an output of such a model, from a clock or through from an input: for each
# line that holds the values of one, its index in the list of the file's lines, and the port,
# related clock or input, the output's edge (rise or fall), the table's loads (fF) and its values
# (ps)
proc output_arc_lines {lines} {
  set found {}
  set port ""
  set clock ""
  set arc 0
  set edge ""
  set loads {}
  set index -1
  foreach line $lines {
    incr index
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> port]} {
      set clock ""
      set arc 0
      set edge ""
    } elseif {[regexp {^\s*related_pin : "(\w+)";$} $line -> clock]} {
      set arc 0
      set edge ""
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
      set arc [expr {$type in {rising_edge combinational}}]
    } elseif {$arc && [regexp {^\s*cell_(rise|fall)\((\w+)\) \{$} $line -> edge template]} {
      set loads {}
      if {$template eq "scalar"} {
        error "line [expr {$index + 1}]: the arc from $clock to $port has no load index"
      }
    } elseif {$edge ne "" && [regexp {^\s*index_1\("([^"]+)"\);$} $line -> text]} {
      set loads [lmap value [split $text ,] { string trim $value }]
    } elseif {$edge ne "" && [regexp {^\s*values\("([^"]+)"\);$} $line -> text]} {
      set values [lmap value [split $text ,] { string trim $value }]
      if {[llength $values] != [llength $loads]} {
        error "line [expr {$index + 1}]: the arc from $clock to $port has [llength $values] values for [llength $loads] loads"
      }
      dict set found $index [list $port $clock $edge $loads $values]
      set edge ""
    }
  }
  return $found
}

# The first and last line of the timing group that holds a given line
proc timing_group {lines index} {
  set first $index
  while {$first >= 0 && ![regexp {^\s*timing\(\) \{$} [lindex $lines $first]]} {
    incr first -1
  }
  if {$first < 0} {
    error "line [expr {$index + 1}] lies in no timing group"
  }
  set depth 0
  for {set last $first} {$last < [llength $lines]} {incr last} {
    set line [lindex $lines $last]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      return [list $first $last]
    }
  }
  error "the timing group at line [expr {$first + 1}] does not end"
}

# A mode's model at a corner: hje_SS in functional mode, hje_shift_SS in shift mode. The
# hand-off's files for it carry the same suffix (SS, shift_SS).
proc model_name {mode corner} {
  if {$mode eq "func"} {
    return hje_$corner
  }
  return hje_${mode}_$corner
}
