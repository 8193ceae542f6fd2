# REPORT
lassign $argv report modes corners
set channel [open $report]
set text [read $channel]
close $channel

# FAILURES
set failures 0
foreach line [regexp -all -inline -line {^FAIL .*$} $text] {
    puts $line
    incr failures
}

# SECTIONS
# A session that stopped early leaves its section out or unfinished.
foreach mode $modes {
    foreach corner $corners {
        if {![regexp -line "^SECTION $mode $corner\$" $text] || ![regexp -line "^END $mode $corner failures \\d+\$" $text]} {
            puts "FAIL $mode $corner: the section is missing or unfinished in $report"
            incr failures
        }
    }
}
if {![regexp -line {^GROUP } $text]} {
    puts "FAIL $report compares no port group"
    incr failures
}

if {$failures} {
    puts "RESULT FAIL"
    exit 1
}
puts "RESULT PASS"
