# Frozen pin-out

# Put every signal pin where the listing of a released pin-out has it. The
# listing is that of scripts/pinout.py, with one line for each port shape.
proc freeze_pins {listing} {
    set block [ord::get_db_block]
    set file [open $listing]
    set placed 0
    set supplies {}
    while {[gets $file line] >= 0} {
        if {[regexp {^PIN (\S+) .*USE (POWER|GROUND)} $line -> name]} {
            lappend supplies $name
        }
        if {![regexp {^\s+(\S+) port \d+ LAYER (\S+) RECT (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} {
            continue
        }
        if {$name in $supplies} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            close $file
            error "pins: $name of $listing is no port of the design"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    close $file
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$placed != $signals} {
        error "pins: $listing places $placed of $signals signal pins"
    }
    puts "pins: $placed pins where $listing has them"
}
