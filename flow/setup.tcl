# Kogel-XBR flow settings, read by Yosys and OpenROAD

set design_name kogel_xbr
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build_dir [setting FLOW_BUILD build/flow]
set design_json [setting DESIGN_JSON design.json]
set fifo_depth [setting FIFO_DEPTH 6]
set thread_count [setting THREADS 8]
file mkdir $build_dir

# Libraries
# LVT comes first because it gives the flops, clock gates, taps and tie cells.
set vt_flavours {LVT RVT SLVT}
set vt_suffixes {LVT L RVT R SLVT SL}
set slow_corner SS
set fast_corner FF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffixes $flavour]_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]

proc cell_libs {corner {groups {AO INVBUF OA SEQ SIMPLE}}} {
    set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    set files {}
    foreach flavour $::vt_flavours {
        foreach group $groups {
            set file $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_[dict get $dates $group].lib
            if {$group ne "SEQ"} {
                append file .gz
            }
            lappend files $file
        }
    }
    return $files
}

proc cell_name {base flavour} {
    return ${base}_ASAP7_75t_[dict get $::vt_suffixes $flavour]
}

# Floorplan targets
set target_utilization 0.48
set utilization_tolerance 0.01
set macro_halo 2.16

# Cell padding
# The router's first pass left 34,206 violations, 19,054 of them on M2, mostly end-of-line keep-out
# and shorts between the short M2 stubs that reach the pins of abutting cells. One free site on
# each side of every cell spreads those pins apart, and 48% utilization leaves room for it.
set cell_padding 1

# OpenROAD session
# OpenSTA drops the rising arc of an ICG whose enable is held high, which leaves every register
# behind the controllers untimed in functional mode. We read copies of the sequential Liberty
# files with that arc's condition removed, as the sign-off timer does.
proc timer_liberty {file} {
    if {![string match *_SEQ_* [file tail $file]]} {
        return $file
    }
    set copy $::build_dir/liberty/[file tail $file]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $file]} {
        file mkdir [file dirname $copy]
        set handle [open $file]
        set text [read $handle]
        close $handle
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set handle [open $copy.part w]
        puts -nonewline $handle $text
        close $handle
        file rename -force $copy.part $copy
    }
    return $copy
}

proc read_libraries {} {
    source $::platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} library_corner [list $::slow_corner $::fast_corner] {
        foreach file [cell_libs $library_corner] {
            read_liberty -corner $corner [timer_liberty $file]
        }
        foreach file $::macro_libs {
            read_liberty -corner $corner $file
        }
    }
}

proc open_stage {database} {
    set_thread_count $::thread_count
    read_libraries
    read_db $database
    set_placement_padding -global -left $::cell_padding -right $::cell_padding
    source $::platform_dir/setRC.tcl
    # The platform's clock wire estimate is far above the upper layers that clock nets use.
    set_wire_rc -clock -layer M5
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb.part
    file rename -force $::build_dir/$name.odb.part $::build_dir/$name.odb
}
