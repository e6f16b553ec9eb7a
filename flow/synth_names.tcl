# SOURCE FOLDERS OUT OF NAMES
# The Verilog frontend names processes, operators and function results after
# the full path of their source file (part_product$func$/.../dgs_blend_pixel.v:125$...),
# and some of those names reach the netlist. The design is written out, each
# source file's folder is cut from every name and src attribute, and the
# design is read back, so that every checkout gives the same netlist.
set folders [lsort -unique [lmap file $::env(VERILOG_FILES) {file dirname $file}]]
set folders [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $folders]
set cuts {}
foreach folder $folders {
  lappend cuts $folder/ ""
}

set with_folders $::env(OBJECTS_DIR)/synth_names_in.rtlil
set without_folders $::env(OBJECTS_DIR)/synth_names_out.rtlil
write_rtlil $with_folders

set channel [open $with_folders r]
set text [read $channel]
close $channel
set channel [open $without_folders w]
puts -nonewline $channel [string map $cuts $text]
close $channel

design -reset
read_rtlil $without_folders
file delete $with_folders $without_folders
