# ---------------------------------------------------------------------------
# route_memory.tcl : free-memory check ahead of a routing stage
# ---------------------------------------------------------------------------

# The machines have no swap, so a routing stage that outgrows the memory
# is killed hours in. Each stage refuses to start unless MemAvailable
# covers its measured peak with some room. ROUTE_MEMINFO replaces
# /proc/meminfo for the self-test.
proc require_memory {stage needed_gb} {
    set meminfo_file /proc/meminfo
    if {[info exists ::env(ROUTE_MEMINFO)]} {
        set meminfo_file $::env(ROUTE_MEMINFO)
    }
    set meminfo [open $meminfo_file]
    set available_kb ""
    foreach line [split [read $meminfo] "\n"] {
        regexp {^MemAvailable:\s+(\d+) kB} $line -> available_kb
    }
    close $meminfo
    if {$available_kb eq ""} {
        error "$stage: no MemAvailable line in $meminfo_file"
    }
    set available_gb [expr {$available_kb / 1e6}]
    puts [format "%s: %.1f GB of memory available, %d GB needed" $stage $available_gb $needed_gb]
    if {$available_gb < $needed_gb} {
        error [format "%s: the stage needs %d GB of available memory, but only %.1f GB is\
                       available. Stop other jobs before routing." $stage $needed_gb $available_gb]
    }
}
