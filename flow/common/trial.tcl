# A level at another clock

set ::clock_tree_built 1
source flow/common/scenes.tcl
read_spef $::env(TRIAL_SPEF)
report_scenes $::env(TRIAL_STAGE)

# Count the failing endpoints by register group, each group named by its
# register with the lane and bit indices taken out
set groups [dict create]
set count 0
foreach scene [sta::scenes] {
  set name [$scene name]
  if {![string match *_SS $name]} {
    continue
  }
  foreach path [find_timing_paths -scenes $name -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set from [regsub -all {\[[0-9]+\]} [get_full_name [get_property [get_property $path startpoint] instance]] {[*]}]
    set to [regsub -all {\[[0-9]+\]} [get_full_name [get_property [get_property $path endpoint] instance]] {[*]}]
    set from [regsub {\$_DFF_P_$} $from ""]
    set to [regsub {\$_DFF_P_$} $to ""]
    set key "$name $from -> $to"
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] number worst
      dict set groups $key [list [incr number] [expr {min($worst, $slack)}]]
    } else {
      dict set groups $key [list 1 $slack]
    }
    incr count
  }
}
puts "Trial: $count failing endpoints at SS"
dict for {key figures} $groups {
  lassign $figures number worst
  puts [format "Trial: %5d endpoints, worst %7.1f ps, %s" $number $worst $key]
}
