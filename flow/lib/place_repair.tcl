# setup repair on the legal placement
# hold waits for the clock tree, since with ideal clocks it would only pad
# paths that the tree changes
# The detailed placement step sources the platform's wire parasitics over the
# flow's own after loading, so they are set again here.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup

# rebuffer chains
# the repair can leave long strings of single-fanout rebuffer cells on a path
# that it then fails on, so strings of four or more are removed and setup is
# repaired again without new buffering
set chained [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set string {}
  set driver $inst
  while {$driver ne "NULL" && [string match *rebuffer* [$driver getName]] && [llength $string] < 4} {
    lappend string [$driver getName]
    set source "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [[$iterm getNet] getFirstOutput]
      }
    }
    set driver [expr {$source eq "NULL" ? "NULL" : [$source getInst]}]
  }
  if {[llength $string] >= 4} {
    foreach name $string {
      dict set chained $name 1
    }
  }
}
set chained [dict keys $chained]
if {$chained ne {}} {
  utl::info FLW 941 "Removing [llength $chained] buffers of rebuffer strings."
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone
}

global_connect
detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
