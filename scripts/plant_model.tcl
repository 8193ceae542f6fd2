# ARGUMENTS
if {[llength $argv] != 4} {
    puts "FAIL usage: tclsh plant_model.tcl MODEL PORT SHIFT_PS OUT"
    exit 1
}
lassign $argv model port shift out
if {![string is double -strict $shift] || $shift <= 0} {
    puts "FAIL the shift must be a positive number of ps, not '$shift'"
    exit 1
}

# SETUP ARCS OF ONE PORT
# Every setup constraint of the port is lowered by the shift, so that the
# model reads that much more setup slack than the block.
set file [open $model]
set lines [split [read $file] \n]
close $file
set inside 0
set setup 0
set changed 0
set planted {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set inside [expr {$name eq $port}]
        set setup 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set setup 0
    } elseif {$inside && [regexp {timing_type : setup_} $line]} {
        set setup 1
    } elseif {$setup && [regexp {^(\s*(?:values\()?")([-0-9.e,]+)(".*)$} $line -> head numbers tail]} {
        set shifted [lmap value [split $numbers ,] {format %.2f [expr {$value - $shift}]}]
        set line $head[join $shifted ,]$tail
        incr changed
    }
    lappend planted $line
}
if {$changed == 0} {
    puts "FAIL $model has no setup arc at $port"
    exit 1
}

# OUTPUT
set file [open $out w]
puts -nonewline $file [join $planted \n]
close $file
puts "PLANTED $changed table rows of $port lowered by $shift ps"
