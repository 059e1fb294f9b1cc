# The synthesis script with every module kept, so that cells can be counted by unit. Logic is still
# optimised across module borders and then grouped, which keeps the count close to the flat netlist.
set_keep_hierarchy -all -across
source tools/synth.tcl
