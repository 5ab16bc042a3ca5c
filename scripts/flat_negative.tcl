lassign $argv source target

# the partition's parasitics with bcast_data_i[6] left out and 5 pF on bcast_data_i[5]
set removed bcast_data_i\[6\]
set loaded bcast_data_i\[5\]
set found {}
set input [open $source r]
set output [open $target w]
set state copy
set names {}
while {[gets $input line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
    dict set names *$number [string map {\\ {}} $name]
  }
  if {[regexp {^\*D_NET (\S+) } $line -> net]} {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    set net [string map {\\ {}} $net]
    if {$net eq $removed} {
      set state skip
      dict set found $net 1
    } elseif {$net eq $loaded} {
      set state load
      dict set found $net 1
    }
  }
  if {$state eq "load" && [regexp {^(\d+) (\S+) (\S+)$} $line -> number node value]} {
    set line "$number $node 5.0"
    set state copy
  }
  if {$state ne "skip"} {
    puts $output $line
  }
  if {$state eq "skip" && $line eq "*END"} {
    set state copy
  }
}
close $input
close $output

if {[dict size $found] != 2} {
  error "$source lacks $removed or $loaded"
}
