set mode $::env(MODE)
set corner $::env(CORNER)
set reference_file $::env(REFERENCE)
set libraries $::env(LIB_FILES)
set netlist $::env(NETLIST_FILE)
set parasitics $::env(SPEF_FILE)
set sdc_file $::env(SDC_FILE)
set signoff_facts $::env(SIGNOFF_FACTS)

proc stop {reason} {
  puts "FAIL reference arrival $::mode $::corner: $reason"
  exit 1
}

foreach file [concat $libraries $netlist $parasitics $sdc_file] {
  if {![file readable $file]} { stop "missing input $file" }
}

# the top as its sign-off session sees it, partitions by their timing views
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design lec_top
read_spef $parasitics
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}
set ::clock_tree_built 1
read_sdc $sdc_file

# the sign-off session logs its own figure as 'reference CLOCK PIN NS'
set signoff [dict create]
if {$signoff_facts ne ""} {
  if {![file readable $signoff_facts]} { stop "missing input $signoff_facts" }
  set handle [open $signoff_facts]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference" && [string is double -strict [lindex $fields 3]]} {
      dict set signoff [lindex $fields 1] [expr {[lindex $fields 3] * 1000.0}]
    }
  }
  close $handle
}

# both runs' timers agree to a few hundredths of a picosecond on these registers
set tolerance 0.5
set out [open $reference_file a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if {![string is double -strict $mean] || $mean <= 0} { stop "no mean arrival of $name: '$mean'" }
  set register [get_full_name [lindex [at_mean_arrival $name] end]]
  if {$signoff_facts eq ""} {
    set theirs -
    set difference -
  } elseif {[dict exists $signoff $name]} {
    set theirs [format %.3f [dict get $signoff $name]]
    set difference [format %.3f [expr {$mean - [dict get $signoff $name]}]]
    if {abs($difference) > $tolerance} {
      stop "mean arrival of $name is [format %.3f $mean] ps here and $theirs ps in $signoff_facts"
    }
  } else {
    stop "no reference figure of $name in $signoff_facts"
  }
  puts $out [join [list $mode $corner $name [format %.4f $mean] $theirs $difference $register] \t]
  puts [format "reference arrival %s %s %s: %.3f ps (sign-off %s ps), nearest register %s" $mode $corner $name $mean $theirs $register]
}
close $out
