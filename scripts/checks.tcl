# Curlew-PIMC check procedures

# Take a setting from the environment, else its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Count and print one item's verdict
set passed 0
set failed 0
proc judge {ok label detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $label: $detail"
    } else {
        incr failed
        puts "FAIL $label: $detail"
    }
}
