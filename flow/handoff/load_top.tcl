set corner $::env(CORNER)
set design mahogany_ffc
set partition ffc_stripe

proc stop { text } {
  puts "ERROR $text"
  exit 1
}

# Runs a command with its messages kept, and returns its error flag, result and messages.
proc capture { body } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $body } result]
  set log [sta::redirect_string_end]
  return [list $failed $result $log]
}

# INPUTS
set cell_liberty $::env(CELL_LIBERTY_DIR)/sg13g2_stdcell_[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].lib
set partition_liberty $::env(PARTITION_DIR)/${partition}_$corner.lib
set netlist $::env(NETLIST)
set spef $::env(SPEF)
foreach file [list $cell_liberty $partition_liberty $netlist $spef] {
  if { ![file readable $file] } {
    stop "missing input file $file"
  }
}

# The revision line tells the kit's cell Liberty from the platform folder's.
set source [open $cell_liberty]
set header [read $source 4000]
close $source
if { ![regexp {revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"} $header -> revision] } {
  stop "no revision line in $cell_liberty"
}
puts "cell Liberty revision $revision, $cell_liberty"

# LINK
read_liberty $cell_liberty
read_liberty $partition_liberty
read_verilog $netlist
if { [catch { link_design $design } message] } {
  stop "link_design $design: $message"
}
set unlinked {}
foreach instance [get_cells *] {
  if { [get_property $instance liberty_cell] == "NULL" } {
    lappend unlinked [get_full_name $instance]
  }
}
if { [llength $unlinked] } {
  stop "[llength $unlinked] unlinked instances, first [lrange $unlinked 0 4]"
}

proc read_constraints { sdc } {
  lassign [capture [list read_sdc $sdc]] failed message log
  puts -nonewline $log
  if { $failed } {
    stop "read_sdc $sdc: $message"
  }
  if { [regexp -line {^Warning.*(not found|no valid objects|matches nothing).*$} $log line] } {
    stop "$sdc names objects that do not exist: $line"
  }
}

proc read_parasitics { } {
  lassign [capture [list read_spef $::spef]] failed message log
  if { $failed || [regexp -line {^Warning.*$} $log line] } {
    stop "read_spef $::spef: $message $line"
  }
}

# PORT SLACKS
# Worst setup and hold slack of each group of ports, so the hand-off SDC can be set beside the source.
proc port_slacks { label } {
  foreach {group direction patterns} {
    lanes -from {lane*_data* lane*_valid lane*_line lane*_field}
    col -to {col_*}
    ahb_in -from {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
    ahb_out -to {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}
    scan_in -from {scan_in*}
    scan_out -to {scan_out*}
  } {
    set line [format "port slack %-8s %-6s %-5s" $label $group $::corner]
    foreach check {max min} {
      set paths [find_timing_paths $direction [get_ports $patterns] -path_delay $check -group_path_count 1]
      set slack [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none" }]
      append line [format "  %s %7s" [expr { $check == "max" ? "setup" : "hold" }] $slack]
    }
    puts $line
  }
}
