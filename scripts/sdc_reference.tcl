# INPUTS
foreach name {REFERENCE_LEFS REFERENCE_DEF REFERENCE_LIBS REFERENCE_SPEF REFERENCE_SDC REFERENCE_VIEW_SDC
              REFERENCE_MODE REFERENCE_CORNER REFERENCE_LIMIT REFERENCE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set sdc_files [list $::env(REFERENCE_SDC) $::env(REFERENCE_VIEW_SDC)]
if {[info exists ::env(REFERENCE_SIGNOFF_SDC)] && $::env(REFERENCE_SIGNOFF_SDC) ne ""} {
    lappend sdc_files $::env(REFERENCE_SIGNOFF_SDC)
}
foreach file [concat $::env(REFERENCE_LEFS) $::env(REFERENCE_DEF) $::env(REFERENCE_LIBS) $::env(REFERENCE_SPEF) $sdc_files] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}
set mode $::env(REFERENCE_MODE)
set corner $::env(REFERENCE_CORNER)
set limit $::env(REFERENCE_LIMIT)

# DESIGN
foreach lef $::env(REFERENCE_LEFS) {
    read_lef $lef
}
foreach lib $::env(REFERENCE_LIBS) {
    read_liberty $lib
}
read_def $::env(REFERENCE_DEF)
read_spef $::env(REFERENCE_SPEF)
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    puts "FAIL the libraries do not count time in ps"
    exit 1
}

# CONSTRAINTS
# The constraints are read as sign-off reads them: after the parasitics, with
# the tree built and one corner loaded, so that at_mean_arrival names this
# corner's register nearest the mean. Written back out, they give the
# sign-off reference pins in the same form as the views' SDC.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]
# A sign-off run's own constraints as read can stand in for them.
if {[info exists ::env(REFERENCE_SIGNOFF_SDC)] && $::env(REFERENCE_SIGNOFF_SDC) ne ""} {
    set signoff_sdc $::env(REFERENCE_SIGNOFF_SDC)
} else {
    set signoff_sdc [file rootname $::env(REFERENCE_OUT)]_signoff.sdc
    write_sdc $signoff_sdc
}

# PORT GROUPS
proc group_of {port direction} {
    switch -glob -- $port {
        dmrs_* { set family dmrs }
        llr_* { set family llr }
        dec_* - dst_* { set family decoder }
        ahb_* { set family ahb }
        scan_in* - scan_out* { set family scan }
        default { set family other }
    }
    return ${family}_$direction
}

# {group {clock {pin ports}}} of the port delays of one SDC as write_sdc
# gives them. A port delay without a reference pin is kept under "none".
proc reference_pins {file} {
    set found {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^set_(in|out)put_delay\s} $line -> direction]} continue
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
            || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
            close $channel
            error "cannot read the clock and ports of '$line' in $file"
        }
        set pin none
        regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
        foreach port $ports {
            set key [list [group_of $port $direction] $clock $pin]
            set ports_so_far [expr {[dict exists $found {*}$key] ? [dict get $found {*}$key] : {}}]
            if {$port ni $ports_so_far} {
                dict set found {*}$key [linsert $ports_so_far end $port]
            }
        }
    }
    close $channel
    return $found
}

# ARRIVALS
# The clock arrival at a register clock pin in ps, midway between early and
# late as at_mean_arrival counts it, or empty where the clock does not rise there.
proc arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [expr {($early + $late) / 2 - $rise}]
}

# COMPARISON
set lines [list "SECTION $mode $corner"]
set failures 0
proc fail {text} {
    lappend ::lines "FAIL $::mode $::corner $text"
    incr ::failures
}
proc reference_arrival {source pin group clock} {
    if {$pin eq "none"} {
        fail "$group $clock: the $source port delays have no reference pin"
        return ""
    }
    if {[llength [get_pins -quiet $pin]] != 1} {
        fail "$group $clock: the $source reference pin $pin is not found in the layout"
        return ""
    }
    set time [arrival $pin $clock]
    if {$time eq ""} {
        fail "$group $clock: $clock has no rising arrival at the $source reference pin $pin"
    }
    return $time
}
if {[catch {set views [reference_pins $::env(REFERENCE_VIEW_SDC)]} message]
    || [catch {set signoff [reference_pins $signoff_sdc]} message]} {
    fail $message
    set views {}
    set signoff {}
}
if {![dict size $signoff]} {
    fail "the constraints set no port delay"
}
dict for {group clocks} $signoff {
    dict for {clock pins} $clocks {
        if {![dict exists $views $group $clock]} {
            fail "$group $clock: the views' SDC sets no port delay of this group on this clock"
            continue
        }
        foreach signoff_pin [dict keys $pins] {
            set signoff_time [reference_arrival sign-off $signoff_pin $group $clock]
            if {$signoff_time eq ""} continue
            dict for {view_pin ports} [dict get $views $group $clock] {
                set view_time [reference_arrival views $view_pin $group $clock]
                if {$view_time eq ""} continue
                set difference [expr {$view_time - $signoff_time}]
                lappend lines [format "GROUP %s %s %s %s ports %d views %s %.2f signoff %s %.2f difference %.2f" \
                    $mode $corner $group $clock [llength $ports] $view_pin $view_time $signoff_pin $signoff_time $difference]
                if {abs($difference) > $limit} {
                    fail [format "%s %s: the views' reference pin %s arrives %.2f ps from the sign-off pin %s, over %s ps" \
                        $group $clock $view_pin $difference $signoff_pin $limit]
                }
            }
        }
    }
}
dict for {group clocks} $views {
    dict for {clock pins} $clocks {
        if {![dict exists $signoff $group $clock]} {
            fail "$group $clock: the views' SDC sets a port delay that the constraints do not"
        }
    }
}
lappend lines "END $mode $corner failures $failures"

# REPORT
set channel [open $::env(REFERENCE_OUT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failures} {
    exit 1
}
