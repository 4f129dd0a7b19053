# Checks on the globally placed and stitched level with its spare cells:
# constraints, macros and supplies

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $run_dir/5_2_spares.odb
source $platform_dir/setRC.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "ci: FAIL $message"
}

# Constraints that match nothing
# OpenSTA only warns about an object that is not found, so the warnings of
# reading the SDC are collected and held against it.
foreach mode {func shift} {
  set ::env(SDC_MODE) $mode
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA-\d+} $line]} {
      fail "$mode constraints: $line"
    }
  }
}
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)

# Unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  fail "unconstrained endpoints:\n$messages"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$other getId] > [$inst getId]
        && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
# The cells are not on their rows before detailed placement, so the grid is
# judged by its own shapes and pins.
foreach net {VDD VSS} {
  set options -floorplanning
  if {![llength [[$block findNet $net] getBTerms]]} {
    lappend options -dont_require_terminals
  }
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    fail "grid of $net: $message"
  }
}

if {[llength $failures]} {
  puts "ci: $design failed [llength $failures] checks"
  exit 1
}
puts "ci: $design passed"
