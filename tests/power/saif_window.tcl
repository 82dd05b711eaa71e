lassign $argv in_file out_file window_ns

# The simulator's activity file counts its time from zero, although the dump starts with the window, and
# takes every net as low until then. The time before the window is taken off, and a net that is high
# throughout the window loses the one transition counted at its start.
set units {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
set in [open $in_file]
set out [open $out_file w]
fconfigure $in -buffersize 1048576
fconfigure $out -buffersize 1048576
set timescale 1e-9
set offset 0
set window 0
while {[gets $in line] >= 0} {
    if {[string first "(T0 " $line] >= 0} {
        regexp {\(T0 (\d+)\) \(T1 (\d+)\)} $line -> low high
        set low [expr {$low - $offset}]
        set line [regsub {\(T0 \d+\)} $line "(T0 $low)"]
        if {$high == $window && [string first "(TC 1)" $line] >= 0} {
            set line [string map {"(TC 1)" "(TC 0)"} $line]
        }
    } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> multiplier unit]} {
        set timescale [expr {$multiplier * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
        set window [expr {wide(round($window_ns * 1e-9 / $timescale))}]
        set offset [expr {$duration - $window}]
        if {$offset < 0} {
            error "the window of $window_ns ns is longer than the file's $duration"
        }
        set line "(DURATION $window)"
    }
    puts $out $line
}
close $in
close $out
