set timing_mode $::env(MODE)
set top_layout $::env(TOP_LAYOUT)
set core_abstract $::env(CORE_ABSTRACT)
set constraints $::env(SDC)
set report $::env(REPORT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

if {$timing_mode ni {func shift flow}} {
    error "no mode $timing_mode, only func, shift and flow"
}
foreach file [list $top_layout/final.odb $top_layout/final.spef $constraints \
        $core_abstract/ldpc_core_slow.lib $core_abstract/ldpc_core_fast.lib] {
    if {![file readable $file]} {
        error "missing $file"
    }
}

# LIBRARIES AND LAYOUT
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set liberty_names {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
define_corners slow fast
foreach corner {slow fast} {
    lassign [dict get $liberty_names $corner] cells macro
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/$macro.lib
    read_liberty -corner $corner $core_abstract/ldpc_core_$corner.lib
}
read_db $top_layout/final.odb

proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::top_layout/final.spef
    }
}
read_parasitics

# RECORDED EXCEPTIONS
# The constraints are read with the path exceptions held back, so that the
# paths each one would take are found on a design that has none. Commands
# that this script cannot turn into a path filter are applied at once and
# counted as unattributed, which fails the run.
set recorded {}
set unattributed {}
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
set other_commands {set_disable_timing set_path_margin set_data_check}

foreach command [concat $path_commands $other_commands] {
    rename ::sta::$command ::sta::applied_$command
    catch {rename ::$command ""}
}
foreach command $path_commands {
    set body "lappend ::recorded \[list $command \$args \[dict get \[info frame -1\] cmd\]\]"
    proc ::$command {args} $body
    proc ::sta::$command {args} $body
}
foreach command $other_commands {
    set body "lappend ::unattributed \[list $command \$args\]; ::sta::applied_$command {*}\$args"
    proc ::$command {args} $body
    proc ::sta::$command {args} $body
}

# The flow reads the constraints without a mode and leaves the test controls
# free, so it sees the paths of both modes at the functional periods.
if {$timing_mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
} else {
    set ::env(SIGNOFF_MODE) $timing_mode
}
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $constraints
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|is empty)} $messages]
if {$unmatched} {
    error "$constraints: $unmatched constraints match nothing in mode $timing_mode"
}
if {![llength [all_clocks]]} {
    error "$constraints defines no clock in mode $timing_mode"
}

foreach applied [info commands ::sta::applied_*] {
    set command [string range [namespace tail $applied] [string length applied_] end]
    rename ::$command ""
    rename ::sta::$command ""
    rename $applied ::sta::$command
    namespace eval :: [list namespace import ::sta::$command]
}

# The constraints run at the global level and may reuse any name.
set timing_mode $::env(MODE)
set top_layout $::env(TOP_LAYOUT)
set constraints $::env(SDC)
set report $::env(REPORT)
set_propagated_clock [all_clocks]
read_parasitics

# SDC LINES
# Each exception is found in the file by its own text, searching on from the
# last one found.
set file [open $constraints]
set text [read $file]
close $file
set lines {}
set cursor 0
foreach entry $recorded {
    set source [lindex $entry 2]
    set at [string first $source $text $cursor]
    if {$at < 0} {
        set at [string first $source $text]
    }
    if {$at < 0} {
        lappend lines -
    } else {
        lappend lines [expr {[regexp -all "\n" [string range $text 0 $at]] + 1}]
        set cursor [expr {$at + [string length $source]}]
    }
}

# PATH FILTERS
# Each exception becomes one or more calls of find_timing_paths with its own
# start, through and end lists and the checks it applies to.
proc object_names {objects} {
    set names {}
    foreach object $objects {
        if {[catch {get_full_name $object} name]} {
            set name $object
        }
        lappend names $name
    }
    return $names
}

proc command_text {command arguments} {
    set words [list $command]
    foreach word $arguments {
        if {[string match -* $word] || [string is double -strict $word]} {
            lappend words $word
        } else {
            set names [object_names $word]
            if {[llength $names] > 3} {
                lappend words "{[lindex $names 0] and [expr {[llength $names] - 1}] more}"
            } else {
                lappend words [expr {[llength $names] == 1 ? [lindex $names 0] : "{$names}"}]
            }
        }
    }
    join $words " "
}

proc path_filters {command arguments} {
    set flags {-setup -hold -rise -fall -ignore_clock_latency -datapath_only -start -end
        -asynchronous -logically_exclusive -physically_exclusive}
    set points {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
    set seen {}
    set filter {}
    set groups {}
    set values 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $flags} {
            dict set seen $word 1
        } elseif {$word in $points} {
            lappend filter $word [lindex $arguments [incr index]]
        } elseif {$word eq "-group"} {
            lappend groups [lindex $arguments [incr index]]
        } elseif {$word in {-comment -name}} {
            incr index
        } elseif {[string match -* $word]} {
            error "$word is not understood"
        } else {
            incr values
        }
    }

    set edge ""
    if {[dict exists $seen -rise] && ![dict exists $seen -fall]} {
        set edge _rise
    } elseif {[dict exists $seen -fall] && ![dict exists $seen -rise]} {
        set edge _fall
    }
    switch $command {
        set_max_delay {
            set sides max
        }
        set_min_delay {
            set sides min
        }
        set_clock_groups {
            set sides {max min}
        }
        default {
            set sides {}
            if {[dict exists $seen -setup]} {
                lappend sides max
            }
            if {[dict exists $seen -hold]} {
                lappend sides min
            }
            if {![llength $sides]} {
                set sides {max min}
            }
        }
    }

    if {$command eq "set_clock_groups"} {
        if {[llength $groups] < 2} {
            error "a single group is not understood"
        }
        set filters {}
        foreach side $sides {
            foreach from $groups {
                foreach to $groups {
                    if {$from ne $to} {
                        lappend filters [list $side -from $from -to $to]
                    }
                }
            }
        }
        return $filters
    }
    set expected [expr {$command eq "set_false_path" ? 0 : 1}]
    if {$values != $expected} {
        error "$values values where $expected is expected"
    }
    if {![llength $filter]} {
        error "no start, through or end list"
    }
    lmap side $sides { list $side$edge {*}$filter }
}

# Endpoint names of the paths that the filter keeps, for one check.
proc endpoints_of {side filter} {
    set names {}
    foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set names [get_full_name [$end pin]] 1
    }
    dict keys $names
}

# Worst slack of every endpoint for one check.
proc endpoint_slacks {side} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [$end pin]]
        set slack [$end slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

# WITHOUT EXCEPTIONS
set started [clock seconds]
set before {}
foreach side {max min} {
    dict set before $side [endpoint_slacks $side]
}

set exceptions {}
foreach entry $recorded line $lines {
    lassign $entry command arguments
    set text [command_text $command $arguments]
    if {[catch {path_filters $command $arguments} filters]} {
        lappend unattributed [list $command $arguments]
        puts "exceptions $timing_mode: cannot attribute line $line, $text ($filters)"
        continue
    }
    set covered {max {} min {}}
    foreach filter $filters {
        set side [lindex $filter 0]
        set check [string range $side 0 2]
        set found [dict merge [dict get $covered $check] \
            [dict create {*}[concat {*}[lmap name [endpoints_of $side [lrange $filter 1 end]] { list $name 1 }]]]]
        dict set covered $check $found
    }
    lappend exceptions [list $line $text $covered $filters]
}

# WITH EXCEPTIONS
foreach entry $recorded {
    lassign $entry command arguments
    $command {*}$arguments
}
set after {}
foreach side {max min} {
    dict set after $side [endpoint_slacks $side]
}

# A path delay without an end list also ends where case analysis stops its
# paths, at endpoints that exist only with the exception. These are found by
# the same filters on the constrained design.
set index 0
foreach exception $exceptions {
    lassign $exception line text covered filters
    foreach filter $filters {
        set side [lindex $filter 0]
        set check [string range $side 0 2]
        foreach name [endpoints_of $side [lrange $filter 1 end]] {
            if {![dict exists $before $check $name]} {
                dict set covered $check $name 1
            }
        }
    }
    lset exceptions $index 2 $covered
    incr index
}

# ATTRIBUTION CHECK
# Every endpoint whose worst slack the exceptions change, or whose check they
# remove, must be covered by one of them for that check.
set unexplained {}
foreach side {max min} {
    set covered {}
    foreach exception $exceptions {
        set covered [dict merge $covered [dict get [lindex $exception 2] $side]]
    }
    dict for {name slack} [dict get $before $side] {
        set changed [expr {![dict exists $after $side $name] || [dict get $after $side $name] != $slack}]
        if {$changed && ![dict exists $covered $name]} {
            lappend unexplained "$side $name"
        }
    }
    dict for {name slack} [dict get $after $side] {
        if {![dict exists $before $side $name] && ![dict exists $covered $name]} {
            lappend unexplained "$side $name (new)"
        }
    }
}

# FIGURES
set timed [dict merge [dict get $after max] [dict get $after min]]
set excepted {}
foreach exception $exceptions {
    dict for {side names} [lindex $exception 2] {
        set excepted [dict merge $excepted $names]
    }
}
set worst {}
foreach side {max min} {
    set slacks [dict values [dict get $after $side]]
    lappend worst [format %.3f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]]
}

# REPORT
set shown 8
file mkdir [file dirname $report]
set file [open $report w]
puts $file "Timing exceptions of ldpc_top in mode $timing_mode"
puts $file "Layout $top_layout, partition views $core_abstract, constraints $constraints"
puts $file ""
puts $file [format "%-28s %d" "Timed endpoints" [dict size $timed]]
puts $file [format "%-28s %d" "  with a setup check" [dict size [dict get $after max]]]
puts $file [format "%-28s %d" "  with a hold check" [dict size [dict get $after min]]]
puts $file [format "%-28s %d" "Endpoints under exceptions" [dict size $excepted]]
puts $file [format "%-28s %d" "Path exceptions" [llength $exceptions]]
puts $file [format "%-28s %s ns" "Worst setup slack" [lindex $worst 0]]
puts $file [format "%-28s %s ns" "Worst hold slack" [lindex $worst 1]]
puts $file [format "%-28s %d" "Unattributed" [expr {[llength $unattributed] + [llength $unexplained]}]]

set full [open [file rootname $report].endpoints w]
set index 0
foreach exception $exceptions {
    incr index
    lassign $exception line text covered
    set setup [dict keys [dict get $covered max]]
    set hold [dict keys [dict get $covered min]]
    set names [lsort -dictionary [dict keys [dict merge [dict get $covered max] [dict get $covered min]]]]
    puts $file ""
    puts $file "$index. line $line: $text"
    puts $file "   [llength $names] endpoints ([llength $setup] setup, [llength $hold] hold)"
    foreach name [lrange $names 0 [expr {$shown - 1}]] {
        puts $file "     $name"
    }
    if {[llength $names] > $shown} {
        puts $file "     and [expr {[llength $names] - $shown}] more"
    }
    foreach side {max min} {
        foreach name [lsort -dictionary [dict keys [dict get $covered $side]]] {
            puts $full "$index $side $name"
        }
    }
    puts "exceptions $timing_mode: $index. line $line, [llength $names] endpoints ([llength $setup] setup,\
        [llength $hold] hold), $text"
}
close $full

# Worst slack of every endpoint, for comparing two sets of constraints
set slacks [open [file rootname $report].slacks w]
foreach side {max min} {
    dict for {name slack} [dict get $after $side] {
        puts $slacks "$side $name [format %.4f [sta::time_sta_ui $slack]]"
    }
}
close $slacks

foreach entry $unattributed {
    puts $file ""
    puts $file "Unattributed: [command_text {*}$entry]"
}
foreach name [lrange $unexplained 0 19] {
    puts $file "Changed but not covered: $name"
}
close $file

puts "exceptions $timing_mode: [dict size $timed] timed endpoints, [dict size $excepted] under [llength $exceptions]\
    exceptions, setup slack [lindex $worst 0] ns, hold slack [lindex $worst 1] ns,\
    [expr {[clock seconds] - $started}] s"
if {[llength $unattributed] || [llength $unexplained]} {
    error "$timing_mode: [llength $unattributed] exceptions cannot be attributed and [llength $unexplained] changed\
        endpoints are covered by none, see $report"
}
