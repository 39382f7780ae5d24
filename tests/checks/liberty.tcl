# Liberty reader

# Split the text into tokens, or fail on anything that is not one
proc liberty_tokens {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  if {[string first "\"" [regsub -all {"[^"]*"} $text ""]] >= 0} {
    error "$file: a quote is not closed"
  }
  return [regexp -all -inline {"[^"]*"|\n|[{}();:,]|[^\s{}();:,"]+} $text]
}

# Step over line ends, which matter only after a simple attribute
proc liberty_skip_lines {tokens_name at_name} {
  upvar 1 $tokens_name tokens $at_name at
  while {[lindex $tokens $at] eq "\n"} {
    incr at
  }
}

# Read statements up to the closing brace of the group, or to the end
# Each is {attribute NAME VALUE}, {complex NAME ARGUMENTS} or
# {group NAME ARGUMENTS STATEMENTS}.
proc liberty_statements {tokens_name at_name nested} {
  upvar 1 $tokens_name tokens $at_name at
  set statements {}
  while {$at < [llength $tokens]} {
    liberty_skip_lines tokens at
    if {$at >= [llength $tokens]} {
      break
    }
    set name [lindex $tokens $at]
    if {$name eq "\}"} {
      if {!$nested} {
        error "unmatched \} at token $at"
      }
      incr at
      return $statements
    }
    if {[regexp {^[{}();:,"]} $name]} {
      error "expected a name at token $at, found '$name' after '[lrange $tokens $at-6 $at-1]'"
    }
    incr at
    liberty_skip_lines tokens at
    switch -- [lindex $tokens $at] {
      : {
        # OpenSTA ends some simple attributes with the line alone
        set value [lindex $tokens $at+1]
        if {[regexp {^[{}();:,\n]} $value] || [lindex $tokens $at+2] ni {; "\n"}} {
          error "attribute $name is not a single value closed by ';' at token $at"
        }
        incr at 3
        lappend statements [list attribute $name [string trim $value "\""]]
      }
      ( {
        incr at
        set arguments {}
        liberty_skip_lines tokens at
        while {[lindex $tokens $at] ne ")"} {
          if {$at >= [llength $tokens]} {
            error "arguments of $name are not closed"
          }
          set word [lindex $tokens $at]
          if {$word ni {, "\n"}} {
            if {[regexp {^[{}();:]} $word]} {
              error "unexpected '$word' in the arguments of $name at token $at"
            }
            lappend arguments [string trim $word "\""]
          }
          incr at
        }
        incr at
        liberty_skip_lines tokens at
        switch -- [lindex $tokens $at] {
          ; {
            incr at
            lappend statements [list complex $name $arguments]
          }
          \{ {
            incr at
            lappend statements [list group $name $arguments [liberty_statements tokens at 1]]
          }
          default {
            error "$name (...) is followed by '[lindex $tokens $at]' at token $at"
          }
        }
      }
      default {
        error "$name is followed by '[lindex $tokens $at]' at token $at"
      }
    }
  }
  if {$nested} {
    error "a group is not closed at the end of the file"
  }
  return $statements
}

proc liberty_read {file} {
  set tokens [liberty_tokens $file]
  set at 0
  return [liberty_statements tokens at 0]
}

# Pick the statements of one kind and name
proc liberty_find {statements kind name} {
  set found {}
  foreach statement $statements {
    if {[lindex $statement 0] eq $kind && [lindex $statement 1] eq $name} {
      lappend found $statement
    }
  }
  return $found
}

# The value of an attribute that must appear exactly once
proc liberty_attribute {statements name} {
  set found [liberty_find $statements attribute $name]
  if {[llength $found] != 1} {
    error "[llength $found] '$name' attributes where one was expected"
  }
  return [lindex $found 0 2]
}

# The numbers of a complex attribute such as values("1, 2, 3")
proc liberty_numbers {statement} {
  set numbers {}
  foreach argument [lindex $statement 2] {
    foreach word [split $argument ", "] {
      if {$word eq ""} {
        continue
      }
      if {![string is double -strict $word]} {
        error "'$word' in [lindex $statement 1] is not a number"
      }
      lappend numbers $word
    }
  }
  return $numbers
}

# Evaluate a one-dimensional table at x, linear between and beyond its points
proc table_at {index values x} {
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "table of [llength $index] indices and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
