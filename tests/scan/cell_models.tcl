# Writes run-time copies of the kit's cell models into a folder, one per
# threshold voltage, and returns their file names. Icarus refuses some of their
# timing paths, so the specify blocks are dropped and the delayed copies of the
# pins, which the timing checks would drive, are assigned from the pins. Flop
# and latch outputs get 10 ps, because in a zero-delay clock tree a flop behind
# a deeper branch would otherwise capture its neighbour's new value.
proc write_cell_models {work} {
    if {[info exists ::env(PLATFORM_DIR)]} {
        set models $::env(PLATFORM_DIR)/verilog/stdcell
    } else {
        set models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    }
    set sources [lsort [glob -nocomplain $models/asap7sc7p5t_*_RVT_TT_*.v]]
    if {[llength $sources] == 0} {
        error "no cell models in $models"
    }
    set cells {}
    foreach source $sources {
        set channel [open $source r]
        set text [read $channel]
        close $channel
        regsub -all {specify.*?endspecify} $text {} text
        set lines {}
        foreach line [split $text \n] {
            lappend lines $line
            if {[regexp {^\s*wire (delayed_[A-Z]+(?:, delayed_[A-Z]+)*);} $line -> names]} {
                foreach name [split [string map {" " ""} $names] ,] {
                    lappend lines "\tassign $name = [string range $name 8 end];"
                }
            }
        }
        set text [join $lines \n]
        regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.01 (\1, \2);} text
        foreach vt {R L SL} {
            set copy $work/[file rootname [file tail $source]]_$vt.v
            set channel [open $copy w]
            puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$vt]
            close $channel
            lappend cells $copy
        }
    }

    # PHYSICAL-ONLY CELLS
    set empty $work/physical_cells.v
    set channel [open $empty w]
    foreach vt {R L SL} {
        foreach cell {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            puts $channel "module ${cell}_ASAP7_75t_$vt;\nendmodule"
        }
    }
    close $channel
    lappend cells $empty
    return $cells
}
