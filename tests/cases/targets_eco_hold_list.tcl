# ----------------------------------------------------------------------
# targets_eco_hold_list.tcl  ECO top whose hold list names every buffer
# ----------------------------------------------------------------------
# level: aspidiske
# design: aspidiske_eco1
# mode: func
# expect: hold_buffer_area/func/ss

set build  $::env(CHECK_BUILD)
set folder $::env(CHECK_FOLDER)
set design $::env(CHECK_DESIGN)

# Every plainly named buffer of the ECO's routed netlist goes into its
# list, tree and repair buffers included, so that the listed buffers
# count beside the ones that carry the flow's name.
set channel [open $build/$design/final/aspidiske.v]
set matches [regexp -all -inline -line {^\s*BUF\w+\s+([A-Za-z_]\w*)\s*\(} [read $channel]]
close $channel
set buffers [lmap {match name} $matches { set name }]

file mkdir $folder
set channel [open $folder/hold_buffers.txt w]
puts $channel [join $buffers "\n"]
close $channel
puts "case: [llength $buffers] buffers listed as hold buffers of $design"
