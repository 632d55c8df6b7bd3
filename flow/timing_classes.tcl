# Setup endpoints under a slack, grouped by the unit of the endpoint and by the kinds of start and end.
# Indices of generate blocks are folded, so that the lanes and banks of one unit count together.
proc timing_point_kind {pin side} {
    if {[$pin is_top_level_port]} {
        return "$side port"
    }
    set master [get_property [$pin instance] ref_name]
    switch -glob -- $master {
        fakeram* - fakeregfile* { return memory }
        ICG* { return "gate enable" }
        DLL* { return latch }
        default { return register }
    }
}

proc timing_unit {pin} {
    if {[$pin is_top_level_port]} {
        return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {[*]}]"
    }
    set parts [split [get_full_name [$pin instance]] .]
    set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
    if {$unit eq ""} { set unit top }
    return [regsub -all {\[[0-9]+\]} $unit {[*]}]
}

proc report_timing_classes {title slack_ps file} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $slack_ps -sort_by_slack]
    set classes [dict create]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set key [list [timing_unit $end] "[timing_point_kind $start input] to [timing_point_kind $end output]"]
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
        }
        lassign [dict get $classes $key] count worst start_name end_name
        dict set classes $key [list [incr count] $worst $start_name $end_name]
    }

    set out [open $file w]
    puts $out "$title: [llength $paths] setup endpoints under $slack_ps ps"
    puts $out [format "%-40s %-28s %9s %10s  %s" unit class endpoints worst_ps "worst path"]
    set rows {}
    dict for {key figures} $classes {
        lappend rows [list {*}$key {*}$figures]
    }
    foreach row [lsort -real -index 3 $rows] {
        lassign $row unit class count worst start_name end_name
        puts $out [format "%-40s %-28s %9d %10.1f  %s -> %s" $unit $class $count $worst $start_name $end_name]
    }
    close $out
    puts "timing classes: [llength $paths] endpoints under $slack_ps ps in [dict size $classes] classes, $file"
}
