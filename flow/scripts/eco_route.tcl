# Timing ECO, its second part: detailed routing of the placed ECO database (eco.tcl), one attempt a session. The
# make stage runs this script again while it writes 'retry' into 7_eco_route_status.txt, with ECO_ATTEMPT counting
# from 1. A session that has stopped with DRT-1231 is not routed again: in runs slice-r9 and top-r4 the router then
# carried the stopped attempt's violations into the next one (2,677, then 5,359, 7,463 and 13,968 at the same point of
# its first pass), and the full route that followed in the same session ended with 19,131 after its second pass.
#
# Which wires are removed ahead of routing:
# - the nets of every new or resized cell (removed already in the placed database);
# - every signal net but the clock of each unchanged standard cell that shares a net with a new or resized cell. All
#   DRT-1231 stops of runs top-r4 and slice-r9 fell on the scan enable or scan input pin of an unchanged SDFHx1
#   register one of whose nets the ECO had changed, while that pin's own net still had its wires;
# - the nets of every cell named by an earlier stop or by the level's list of known stops (7_eco_unroute.txt, which
#   eco.tcl starts from flow/LEVEL/eco_unroute.txt);
# - in a full route (ECO_ROUTE=full, or from the seventh attempt) every signal wire, the guides kept, as the ECO notes
#   of 'signoff help closing' describe.
# An attempt that ends with violations writes its routed database; the next attempt starts from it and removes only
# the nets that the violations name (7_eco_repair_nets.txt).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set dir $::env(RESULTS_DIR)
set attempt $::env(ECO_ATTEMPT)
set status_file $dir/7_eco_route_status.txt
file delete -force $status_file

proc read_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $lines {}]
}

proc write_lines {path lines {mode w}} {
  set file [open $path $mode]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

set start placed
if {[read_lines $dir/7_eco_start.txt] eq "routed"} {
  set start routed
}
set full [expr {$::env(ECO_ROUTE) eq "full" || $attempt > 6}]
if {$full} {
  set start placed
}
read_db $dir/7_eco_$start.odb
set block [ord::get_db_block]

proc unroute {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

proc find_inst {block name} {
  foreach spelling [lsort -unique [list $name [string map {\\ {}} $name]]] {
    set inst [$block findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# every signal net of a cell but its clock
proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

set removed 0
if {$full} {
  foreach net [$block getNets] {
    incr removed [unroute $net]
  }
  utl::warn FLW 994 "eco: attempt $attempt routes every signal net afresh from the global routes ($removed nets)"
} elseif {$start eq "placed"} {
  set changed {}
  foreach name [read_lines $dir/7_eco_changed.txt] {
    set inst [find_inst $block $name]
    if {$inst eq "NULL"} {
      error "eco: changed cell $name is not in the placed database"
    }
    lappend changed $inst
  }
  set changed_set [dict create]
  foreach inst $changed {
    dict set changed_set [$inst getName] 1
  }
  set neighbours [dict create]
  foreach inst $changed {
    foreach net [cell_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {![dict exists $changed_set [$other getName]] && ![[$other getMaster] isBlock]} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
  set count 0
  dict for {name inst} $neighbours {
    foreach net [cell_nets $inst] {
      incr count [unroute $net]
    }
  }
  set named 0
  foreach name [read_lines $dir/7_eco_unroute.txt] {
    set inst [find_inst $block $name]
    if {$inst eq "NULL"} {
      error "eco: cell $name of an earlier stop is not in the placed database"
    }
    foreach net [cell_nets $inst] {
      incr named [unroute $net]
    }
  }
  set removed [expr {$count + $named}]
  utl::info FLW 988 "eco: attempt $attempt from the placed database: [llength $changed] changed cells,\
    [dict size $neighbours] unchanged cells on their nets, wires of $count more nets removed for them and of $named\
    for the cells of earlier stops"
} else {
  foreach name [read_lines $dir/7_eco_repair_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: net $name of the last attempt's violations is not in the database"
    }
    incr removed [unroute $net]
  }
  utl::info FLW 988 "eco: attempt $attempt from the last attempt's routing, wires of $removed nets removed"
}

set report $::env(REPORTS_DIR)/7_eco_drc_$attempt.rpt
file delete -force $report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter 64} message]
set text [utl::teeStringEnd]

if {$failed} {
  set lines [lsearch -all -inline [split $text "\n"] *DRT-1231*]
  if {$lines eq ""} {
    error "eco: detailed routing failed on attempt $attempt: $message"
  }
  set cells {}
  foreach pin [regexp -all -inline {[^ \t\n]+/[A-Za-z0-9_]+} [join $lines " "]] {
    lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  if {[llength $cells] == 0} {
    error "eco: DRT-1231 on attempt $attempt names no pin: $lines"
  }
  utl::warn FLW 989 "eco: attempt $attempt stopped on pins without access points ([join $lines { }]); the cells'\
    nets are removed too in the next attempt, which starts from the placed database"
  write_lines $dir/7_eco_unroute.txt [lsort -unique $cells] a
  write_lines $dir/7_eco_start.txt placed
  write_lines $status_file retry
  exit
}

set violations 0
set nets {}
if {[file exists $report]} {
  set file [open $report]
  set drc [read $file]
  close $file
  set violations [regexp -all {violation type:} $drc]
  foreach {all name} [regexp -all -inline {net:([^ \t\n]+)} $drc] {
    lappend nets $name
  }
}
if {$violations > 0} {
  set nets [lsort -unique $nets]
  utl::warn FLW 993 "eco: attempt $attempt ended with $violations violations on [llength $nets] nets"
  if {[llength $nets] == 0} {
    error "eco: the violations of attempt $attempt name no net"
  }
  write_db $dir/7_eco_routed.odb
  write_lines $dir/7_eco_repair_nets.txt $nets
  write_lines $dir/7_eco_start.txt routed
  write_lines $status_file retry
  exit
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $dir/6_1_fill.odb
write_lines $status_file done
utl::info FLW 987 "eco: routed clean on attempt $attempt"
