import argparse
import re
import sys
import tkinter

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("--arrivals", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

HELPER = "/opt/signoff/sdc.tcl"
ALLOWED_ENV = {"SIGNOFF_MODE"}

# MEASURED ARRIVALS
arrivals = {}
counts = {}
with open(args.arrivals) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if len(fields) != 5 or fields[1] != args.mode or fields[2] != args.corner:
            sys.exit(f"{args.arrivals}:{number}: not a {args.mode} {args.corner} arrival: {line.strip()}")
        clock, _, _, value, count = fields
        arrivals[clock] = 0.0 if value == "pin" else float(value)
        counts[clock] = int(count)
if not arrivals:
    sys.exit(f"{args.arrivals} holds no arrivals")

# SOURCE TEXT
with open(args.sdc) as source:
    lines = source.read().split("\n")

# The chip top has neither the sign-off helper nor the flow's environment, so anything else that the
# source SDC reads from outside stops the generator.
for number, line in enumerate(lines, 1):
    for name in re.findall(r"env\((\w+)\)", line):
        if name not in ALLOWED_ENV:
            sys.exit(f"{args.sdc}:{number}: reads the environment variable {name}")

tcl = tkinter.Tcl()

# Top-level commands with their first and last line.
commands = []
start = None
text = ""
for number, line in enumerate(lines, 1):
    if start is None:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        start = number
        text = line
    else:
        text += "\n" + line
    if tcl.call("info", "complete", text + "\n"):
        commands.append((start, number, text))
        start = None
if start is not None:
    sys.exit(f"{args.sdc}:{start}: incomplete command")

# STUBS
# Object queries return tagged patterns, and each constraint is written out with the line that issued it.
tcl.eval(r"""
namespace eval ::handoff {
  variable records {}
  variable file {}
}
set ::clock_tree_built 1

proc ::handoff::site {} {
  set outer ""
  set inner ""
  for {set level 1} {$level < [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::handoff::file && [dict exists $frame line]} {
      if {$outer eq ""} { set outer [dict get $frame line] }
      set inner [dict get $frame line]
    }
  }
  return [list $outer $inner]
}

proc ::handoff::query {kind arguments} {
  set patterns {}
  foreach argument $arguments {
    if {[string match -* $argument]} {
      error "$kind $argument is not supported in the hand-off SDC"
    }
    foreach pattern $argument { lappend patterns "@$kind@$pattern" }
  }
  return $patterns
}
foreach kind {get_ports get_pins get_cells get_clocks get_nets} {
  proc ::$kind {args} "::handoff::query $kind \$args"
}
foreach kind {all_inputs all_outputs all_clocks current_design} {
  proc ::$kind {args} "if {\[llength \$args\]} { error {$kind with arguments} }; return @$kind@"
}

# Lists built with lappend nest the tagged patterns, so they are flattened first.
proc ::handoff::objects {argument} {
  if {[catch {llength $argument} count] || !$count} {
    return {}
  }
  if {$count == 1} {
    set item [lindex $argument 0]
    if {[regexp {^@[a-z_]+@} $item]} {
      return [list $item]
    }
    if {$item eq $argument} {
      return {}
    }
    return [objects $item]
  }
  set found {}
  foreach item $argument {
    set inner [objects $item]
    if {![llength $inner]} { return {} }
    lappend found {*}$inner
  }
  return $found
}

proc ::handoff::render {argument} {
  set items [objects $argument]
  if {![llength $items]} {
    return [list $argument]
  }
  set kinds {}
  foreach item $items {
    regexp {^@([^@]+)@(.*)$} $item -> kind pattern
    dict lappend kinds $kind $pattern
  }
  if {[dict size $kinds] != 1} {
    error "objects of several kinds in one argument: $argument"
  }
  set kind [lindex [dict keys $kinds] 0]
  set patterns [dict get $kinds $kind]
  if {[lindex $patterns 0] eq ""} {
    return "\[$kind\]"
  }
  if {[llength $patterns] == 1 && [regexp {^[A-Za-z0-9_.*/]+$} [lindex $patterns 0]]} {
    return "\[$kind [lindex $patterns 0]\]"
  }
  return "\[$kind \{[join $patterns { }]\}\]"
}

proc ::handoff::record {command arguments} {
  variable records
  lassign [site] outer inner
  set arrival ""
  set words {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument eq "-handoff_arrival"} {
      incr index
      set arrival [lindex $arguments $index]
      continue
    }
    lappend words $argument
  }
  lappend records [list $outer $inner $command $arrival $words]
}

foreach command {create_clock set_clock_uncertainty set_propagated_clock set_clock_latency set_timing_derate
    set_case_analysis set_driving_cell set_load set_input_transition set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
    set_max_capacitance set_max_transition set_max_fanout} {
  proc ::$command {args} "::handoff::record $command \$args"
}

# An unbraced bus index such as g_stage[0] reads as a command, which the SDC reader turns back into text.
proc ::unknown {args} {
  if {[llength $args] == 1 && [regexp {^[0-9]+$} [lindex $args 0]]} {
    return "\[[lindex $args 0]\]"
  }
  error "invalid command name \"[lindex $args 0]\""
}

proc ::at_mean_arrival {clock} {
  return [list -clock $clock -handoff_arrival $clock]
}

rename ::source ::handoff::source
proc ::source {file} {
  if {$file eq "%s"} { return }
  error "sources $file, which the chip top does not have"
}
""" % HELPER)

tcl.setvar("::env(SIGNOFF_MODE)", args.mode)
tcl.setvar("::handoff::file", tcl.call("file", "normalize", args.sdc))
try:
    tcl.call("::handoff::source", args.sdc)
except tkinter.TclError as error:
    sys.exit(f"{args.sdc}: {error}\n{tcl.getvar('errorInfo')}")

# RENDER
def trailing_comment(number):
    match = re.search(r";\s*#\s*(.*)$", lines[number - 1])
    return match.group(1).strip() if match else ""


def number_text(value):
    return f"{round(value, 3) + 0.0:.3f}".rstrip("0").rstrip(".")


records = {}
for index in range(int(tcl.eval("llength $::handoff::records"))):
    outer, inner, command, arrival = (tcl.eval(f"lindex $::handoff::records {index} {field}") for field in range(4))
    count = int(tcl.eval(f"llength [lindex $::handoff::records {index} 4]"))
    words = [tcl.eval(f"lindex $::handoff::records {index} 4 {position}") for position in range(count)]
    rendered = [tcl.eval(f"::handoff::render [lindex $::handoff::records {index} 4 {position}]")
                for position in range(count)]
    note = trailing_comment(int(inner)) if inner else ""
    if arrival:
        if arrival not in arrivals:
            sys.exit(f"{args.sdc}:{inner}: no measured arrival of {arrival}")
        if command not in ("set_input_delay", "set_output_delay"):
            sys.exit(f"{args.sdc}:{inner}: a mean arrival in {command}")
        values = [position for position, word in enumerate(words) if re.fullmatch(r"-?[0-9.]+", word)]
        if len(values) != 1:
            sys.exit(f"{args.sdc}:{inner}: {command} without exactly one delay value")
        if counts[arrival]:
            budget = float(words[values[0]])
            shift = arrivals[arrival] if command == "set_input_delay" else -arrivals[arrival]
            rendered[values[0]] = number_text(budget + shift)
            note = f"{words[values[0]]} ns from the mean arrival" + (f", {note}" if note else "")
    line = " ".join([command] + rendered)
    if note:
        line += f"   ;# {note}"
    owners = [start for start, end, _ in commands if start <= int(outer) <= end]
    if len(owners) != 1:
        sys.exit(f"{args.sdc}:{outer}: {command} outside every top-level command")
    records.setdefault(owners[0], []).append(line)

# Comment lines above each command go out with the first command after them that writes a
# constraint. A mode guard that writes nothing drops them, and one that writes keeps only the
# section title, because its explanation is about the flow.
title = re.compile(r"^#\s*[A-Z0-9][A-Z0-9 ,/()-]*$")
output = []
pending = []
previous_end = 0
for start, end, text in commands:
    pending.extend(lines[previous_end:start - 1])
    previous_end = end
    guard = re.match(r"if\s*\{!?\[info exists ::env\(SIGNOFF_MODE\)\]\}", text)
    written = records.get(start, [])
    if not written:
        if guard:
            pending = []
        continue
    if guard:
        pending = [line for line in pending if not line.strip() or title.match(line.strip())]
    comments = [line.strip() for line in pending if line.strip()]
    if output and any(not line.strip() for line in pending):
        output.append("")
    output.extend(comments)
    output.extend(written)
    pending = []

# HEADER
measured = [f"#   {clock:<10} {value:.3f} ns over {counts[clock]} registers"
            for clock, value in arrivals.items() if counts[clock]]
at_pin = [clock for clock in arrivals if not counts[clock]]
header = [
    f"# Generated by flow/handoff/sdc.py from {args.sdc} and the clock arrivals in {args.arrivals}.",
    "# Do not edit: make handoff writes it again.",
    f"# Mode {args.mode}, corner {args.corner}.",
    "",
    "# CLOCK ARRIVALS",
    "# Mean arrival of the rising edge at the top's own registers, midway between early and late:",
    *measured,
]
if at_pin:
    header.append(f"# {', '.join(at_pin)} reach no register of the top, so their budgets stay at the pin.")
header += [
    "# A budget that the source takes from a mean arrival is written here with that arrival added to",
    "# an input delay and subtracted from an output delay.",
    "",
]

with open(args.out, "w") as target:
    target.write("\n".join(header + output) + "\n")
print(f"wrote {args.out}: {len(sum(records.values(), []))} constraints")
