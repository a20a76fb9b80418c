# Leakage of every instance of a database at one corner of the kit's Liberty
source flow/setup.tcl
foreach name {LEAKAGE_DATABASE LEAKAGE_OUT} {
    if {[setting $name ""] eq ""} {
        error "leakage_corner: $name is not set"
    }
}
set database [setting LEAKAGE_DATABASE ""]
set corner [setting LEAKAGE_CORNER SS]
set activity_file [setting LEAKAGE_ACTIVITY ""]
set output [setting LEAKAGE_OUT ""]
if {![file readable $database]} {
    error "leakage_corner: no database at $database"
}
if {$activity_file ne "" && ![file readable $activity_file]} {
    error "leakage_corner: no activity file at $activity_file"
}

# Libraries and their operating points
proc header_value {text key} {
    if {![regexp "\n\\s*$key\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $text -> value]} {
        error "leakage_corner: no $key in a Liberty header"
    }
    return $value
}

set handle [open $output.part w]
puts $handle "corner\t$corner"
source $platform_dir/liberty_suppressions.tcl
foreach file [concat [cell_libs $corner] $macro_libs] {
    if {![file readable $file]} {
        error "leakage_corner: no Liberty file $file"
    }
    set header [exec sh -c "zcat -f '$file' | head -n 100"]
    puts $handle [format "liberty\t%s\t%s\t%s" [file tail $file] [header_value $header nom_voltage] \
        [header_value $header nom_temperature]]
    read_liberty $file
}
read_db $database
set block [ord::get_db_block]
set scene [lindex [sta::scenes] 0]

# Workload state
# State-dependent leakage follows each pin's duty, so the workload's duty is applied when given.
# Without it the timer's default probabilities hold.
set annotated 0
set unannotated 0
if {$activity_file ne ""} {
    set activity [dict create]
    set source [open $activity_file]
    while {[gets $source line] >= 0} {
        if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key toggles duty]} {
            dict set activity [string map {\\ {}} $key] [list $toggles $duty]
        }
    }
    close $source
    if {![dict size $activity]} {
        error "leakage_corner: no activity lines in $activity_file"
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set plain [string map {\\ {}} $name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set key $plain.[$mterm getName]
            set pin [sta::find_pin $name/[$mterm getName]]
            if {[dict exists $activity $key] && $pin ne "NULL"} {
                sta::set_power_pin_activity $pin {*}[dict get $activity $key]
                incr annotated
            } else {
                incr unannotated
            }
        }
    }
}
puts $handle "activity\t[expr {$activity_file eq "" ? "-" : [file normalize $activity_file]}]\t$annotated\t$unannotated"

set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set power [sta::instance_power [sta::find_instance $name] $scene]
    puts $handle [format "instance\t%s\t%s\t%.6e" [string map {\\ {}} $name] [[$inst getMaster] getName] [lindex $power 2]]
    incr count
}
puts $handle "end\t$count"
close $handle
file rename -force $output.part $output
puts "leakage_corner: $count instances at $corner, $annotated pins annotated and $unannotated not, written to $output"
