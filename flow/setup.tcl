set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dbf_1200"}]

# BUMPS
set bump_pitch 50.0
set bump_origin 25.0            ;# from the die's lower-left corner, VDD first
set bump_landing 16.0

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff tt
foreach {corner tag} {ss SS ff FF tt TT} {
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
  # The SRAM has a typical view only, so every corner reads the same one.
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
}

# DESIGN
proc read_design {path} {
  global platform_dir
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_verilog $path
    link_design dbf
  }

  # The platform list, plus the Q-output flop that has no scan twin.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# AREA OF THE L-SHAPED CORE
proc core_area {} {
  set block [ord::get_db_block]
  set points [[$block getCoreAreaPolygon] getPoints]
  set count [$points size]
  set twice 0.0
  for {set index 0} {$index < $count} {incr index} {
    set this [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice [expr {$twice + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
  }
  return [expr {abs($twice) / 2 / pow([$block getDbUnitsPerMicron], 2)}]
}

# DRC MARKERS OF A DETAILED ROUTE
proc router_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  return [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report]]]
}

# CLOCK DRIVER ON A SET OF CLOCK PINS
# Makes an instance of master at x y (database units), ties its inputs as connections
# says (pin and net name), and moves the pins onto a new clock net from its output.
proc add_clock_driver {master name output net_name connections pins x y} {
  set block [ord::get_db_block]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  foreach {term net} $connections {
    [$driver findITerm $term] connect [$block findNet $net]
  }
  set branch [odb::dbNet_create $block $net_name]
  $branch setSigType CLOCK
  [$driver findITerm $output] connect $branch
  foreach pin $pins {
    $pin disconnect
    $pin connect $branch
  }
  return $driver
}
