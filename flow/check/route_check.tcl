# Routed stage check

lassign $argv level reports stage pending_file
if {[llength $argv] != 4} {
    puts "usage: tclsh route_check.tcl LEVEL REPORT_DIR STAGE PENDING"
    exit 2
}
set failed 0
set passed 0

# Read the pending list
# A row of our own has a key without a colon, LEVEL_layout_ITEM, then its reason.
set pending {}
if {![file readable $pending_file]} {
    puts "route check: $level: FAIL, pending list $pending_file can't be read"
    exit 1
}
set in [open $pending_file]
foreach line [split [read $in] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match ${level}_layout_* $key]} {
        lappend pending [string range $key [string length ${level}_layout_] end]
    }
}
close $in

proc read_report {path} {
    if {![file readable $path]} {
        return -code error "missing report $path"
    }
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

# Judge one item, passing a miss only where the pending list names it
proc judge {item ok detail} {
    global level pending failed passed
    if {$ok && $item in $pending} {
        puts "route check: $level $item: FAIL ($detail, but the pending list still names it)"
        incr failed
    } elseif {$ok} {
        puts "route check: $level $item: PASS ($detail)"
        incr passed
    } elseif {$item in $pending} {
        puts "route check: $level $item: PENDING ($detail)"
        incr passed
    } else {
        puts "route check: $level $item: FAIL ($detail)"
        incr failed
    }
}

# Check the router's own violations
if {[catch {read_report $reports/${stage}_violations.rpt} text]} {
    judge drc 0 $text
} else {
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        judge drc 0 "unparsed router report ${stage}_violations.rpt"
    } else {
        judge drc [expr {$count == 0}] "$count router violations"
    }
}

# Check for unrouted nets
if {[catch {read_report $reports/${stage}_routing.rpt} text]} {
    judge unrouted 0 $text
} elseif {![regexp -line {^unrouted_nets (\d+)$} $text -> count]} {
    judge unrouted 0 "no unrouted_nets line in ${stage}_routing.rpt"
} else {
    judge unrouted [expr {$count == 0}] "$count unrouted nets"
}

# Check the worst setup and hold slack of every mode and corner timed
if {[catch {read_report $reports/$stage.rpt} text]} {
    judge setup 0 $text
    judge hold 0 $text
} else {
    foreach item {setup hold} {
        if {![regexp -line "^${item}_worst_slack_ns (\\S+)$" $text -> slack] || ![string is double -strict $slack]} {
            judge $item 0 "unparsed ${item}_worst_slack_ns in $stage.rpt"
        } else {
            judge $item [expr {$slack >= 0.0}] "worst slack $slack ns"
        }
    }
}

# Refuse pending rows for items that the check does not know
foreach item $pending {
    if {$item ni {drc unrouted setup hold}} {
        puts "route check: $level $item: FAIL (pending row ${level}_layout_$item names no item)"
        incr failed
    }
}

puts "route check: $level $stage, $passed passed, $failed failed"
exit [expr {$failed > 0}]
