# Bad input for the timing model's constraints: a copy of constraints/func.sdc
# without the case analysis on scan_en, which read_model_constraints must
# refuse before it reads anything.
# Usage: OUT=dir openroad -exit -no_init tests/cases/bad_model_constraints.tcl
source [file dirname [info script]]/../../scripts/port_paths.tcl
set out $::env(OUT)
file mkdir $out
set source [open constraints/func.sdc]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis 0 \[get_ports scan_en\]}]
if {[llength $kept] != [llength $lines] - 1} {
  error "bad_model_constraints: constraints/func.sdc has no single case analysis on scan_en to remove"
}
set file [open $out/func_without_case.sdc w]
puts -nonewline $file [join $kept "\n"]
close $file
read_model_constraints $out/func_model_bad.sdc $out/func_without_case.sdc
