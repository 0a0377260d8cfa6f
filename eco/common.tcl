# Curlew-PIMC procedures of the spare-cell ECOs

# Move an instance's pin onto a net, and collect both nets for routing again
# The spare and the tie net that it leaves lose dont_touch, so that the router may rewire them.
set touched [dict create]
set moved {}
proc move_pin {inst pin net} {
    global touched moved
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
    lappend moved [$inst getName]
    puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}

# Tell whether a spare still drives nothing
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Connect several pins of one instance, given as pin and net pairs
proc connect_pins {inst args} {
    foreach {pin net} $args {
        move_pin $inst $pin $net
    }
}
