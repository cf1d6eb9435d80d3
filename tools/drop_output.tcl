#!/usr/bin/env tclsh
# ============================================================================
# drop_output.tcl  Copy of a netlist without one output port
# ============================================================================
# Usage: tclsh tools/drop_output.tcl PORT IN OUT
# The port becomes a wire of the top module, so that the equivalence check
# leaves the scan outputs out on the netlist side as well.

lassign $argv port source target

set in [open $source r]
set text [read $in]
close $in

set head_end [string first ";" $text]
set head [string range $text 0 $head_end]
set body [string range $text [expr {$head_end + 1}] end]

set cut [regsub -- "(\\(|,)\\s*$port\\s*,\\s*" $head {\1 } head]
if {!$cut} {
  set cut [regsub -- ",\\s*$port\\s*\\)" $head ")" head]
}
if {!$cut} {
  puts stderr "drop_output: $port is not in the port list of $source"
  exit 1
}

if {![regsub -- "\\n(\\s*)output((\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;)" $body "\n\\1wire\\2" body]} {
  puts stderr "drop_output: no output declaration of $port in $source"
  exit 1
}

set out [open $target w]
puts -nonewline $out "$head$body"
close $out
