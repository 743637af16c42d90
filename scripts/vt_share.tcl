# ---------------------------------------------------------------------------
# vt_share.tcl : threshold-voltage flavours of the placed tgen
# ---------------------------------------------------------------------------

source flow/settings.tcl

# Limit of the specification: SLVT cells at most 28% of instances,
# counted here over the logic cells
set slvt_limit 0.28

set path $::env(PLACED_DB)
if {[file extension $path] eq ".def"} {
    read_lef $platform(TECH_LEF)
    read_lef $platform(SC_LEF)
    foreach lef $platform(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $path
} else {
    read_db $path
}

# Logic cells by the flavour in their cell name
# Fillers, decaps, taps and tie cells carry a flavour too but switch no
# logic, so they stay out of the base. Memories are counted apart.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL ENDCAP}
set physical_names {FILLER* DECAP* TAPCELL* TIEHI* TIELO*}
set counts   [dict create L 0 R 0 SL 0 SRAM 0]
set excluded [dict create filler 0 decap 0 tap 0 tie 0 other 0]
set memories 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr memories
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
        puts "FAIL vt_share: [$inst getName] has cell $name of no known flavour"
        exit 1
    }
    set physical [expr {[$master getType] in $physical_types}]
    foreach pattern $physical_names {
        if {[string match $pattern $name]} {
            set physical 1
        }
    }
    if {$physical} {
        switch -glob -- $name {
            FILLER* {dict incr excluded filler}
            DECAP*  {dict incr excluded decap}
            TAPCELL* {dict incr excluded tap}
            TIE*    {dict incr excluded tie}
            default {dict incr excluded other}
        }
        continue
    }
    dict incr counts $flavour
    incr total
}
if {$total == 0} {
    puts "FAIL vt_share: no logic cells in $path"
    exit 1
}

dict for {flavour count} $counts {
    puts [format "vt_share: %-4s %7d  %5.1f%% of logic cells" $flavour $count [expr {100.0 * $count / $total}]]
}
dict for {kind count} $excluded {
    puts [format "vt_share: %-6s %7d  left out" $kind $count]
}
puts [format "vt_share: memories %5d  counted apart" $memories]

set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $slvt_limit} {
    puts [format "FAIL vt_share: SLVT %.1f%% of %d logic cells, limit %.0f%%" [expr {100 * $share}] $total [expr {100 * $slvt_limit}]]
    exit 1
}
puts [format "PASS vt_share: SLVT %.1f%% of %d logic cells, limit %.0f%%" [expr {100 * $share}] $total [expr {100 * $slvt_limit}]]
