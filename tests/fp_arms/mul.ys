reach:
read_slang --top fdp_fp_mul --ignore-timing old/fdp_fp_mul.sv old/fdp_fp_prefix_add.sv old/fdp_fp_booth_tree.sv old/fdp_fp_carry_tree.sv
prep -top fdp_fp_mul
flatten

equiv:
design -reset
read_slang --top fdp_fp_mul --ignore-timing old/fdp_fp_mul.sv old/fdp_fp_prefix_add.sv old/fdp_fp_booth_tree.sv old/fdp_fp_carry_tree.sv
prep -top fdp_fp_mul
flatten
rename fdp_fp_mul old
design -stash old
read_slang --top fdp_fp_mul --ignore-timing new/fdp_fp_mul.sv new/fdp_fp_prefix_add.sv new/fdp_fp_booth_tree.sv new/fdp_fp_carry_tree.sv
prep -top fdp_fp_mul
flatten
rename fdp_fp_mul new
design -stash new
design -copy-from old -as old old
design -copy-from new -as new new
miter -equiv -flatten -make_outputs old new miter
hierarchy -top miter
opt -fast

end:
