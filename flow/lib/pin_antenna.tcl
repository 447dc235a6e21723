# PIN ANTENNA FIGURES
# The abstract gives each input's gate area on the layer where the core's own
# wiring first reaches a gate (Metal4 or Metal5 for nine pins). The top's
# router then treats the net's lower layers as joined to no gate, while
# sign-off's antenna check puts the gate at the pin. Moving the gate area to
# the pin's own layer makes the router judge these nets as sign-off does, and
# it can only overstate the risk, so the top's repair adds the diodes.
proc gate_area_at_pin_layer {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set pin_layer {}
    set pin {}
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> pin]} continue
        if {$pin ne "" && ![dict exists $pin_layer $pin] && [regexp {^      LAYER (\S+) ;} $line -> layer]} {
            dict set pin_layer $pin $layer
        }
    }

    set moved 0
    set result {}
    foreach line $lines {
        regexp {^  PIN (\S+)} $line -> pin
        if {[regexp {^(\s+ANTENNAGATEAREA \S+ LAYER )(\S+)( ;.*)$} $line -> head layer tail]} {
            if {![dict exists $pin_layer $pin]} {
                utl::error FLW 97 "pin $pin has a gate area but no port layer"
            }
            set port [dict get $pin_layer $pin]
            if {$layer ne $port} {
                set line "$head$port$tail"
                incr moved
            }
        }
        lappend result $line
    }

    set file [open $path w]
    puts -nonewline $file [join $result "\n"]
    close $file
    utl::info FLW 98 "$path: gate area of $moved pins moved to the pin layer"
}
