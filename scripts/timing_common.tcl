# Procedures shared by the timing scripts

# Return the kit's cell and SRAM views of a corner (slow, typical or fast), in the flavours that the flow uses
# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, because the falling-only arc's
# condition disables its default arc. The sequential views are therefore read from copies without that
# condition, so that the gated registers stay clocked in the scan modes.
proc kit_liberty {corner scratch} {
    set folder [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
    set code [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files [file join $folder asap7sc7p5t_${group}_${flavour}_${code}_nldm_${date}.lib.gz]
        }
        set sequential [file join $folder asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib]
        set stream [open $sequential]
        set text [read $stream]
        close $stream
        if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
            error "kit_liberty: no clock gate condition found in $sequential"
        }
        file mkdir $scratch
        set copy [file join $scratch [file tail $sequential]]
        set stream [open $copy w]
        puts -nonewline $stream $text
        close $stream
        lappend files $copy
    }
    foreach sram {fakeram_256x64 fakeram7_64x28} {
        lappend files [file join $folder $sram.lib]
    }
    foreach file $files {
        if {![file exists $file]} {
            error "kit_liberty: $file does not exist"
        }
    }
    return $files
}

# Return the loaded drivers without parasitics and those with parasitics on part of their net
# Drivers that reach no load, such as the tree's dummy loads and unused scan inputs, need none.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> count names partly]} {
        error "cannot read report_parasitic_annotation"
    }
    set loaded 0
    foreach name [split [string trim $names] \n] {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports $name]
        }
        if {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
            incr loaded
        }
    }
    return [list $loaded $partly]
}
