# Environment settings with defaults

# Take a variable from the environment, or the default when it is unset or empty
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
