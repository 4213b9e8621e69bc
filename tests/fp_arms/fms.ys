reach:
read_slang --top fdp_fp_fms --ignore-timing old/fdp_fp_fms.sv old/fdp_fp_prefix_add.sv old/fdp_fp_booth_tree.sv old/fdp_fp_lzc.sv
prep -top fdp_fp_fms
flatten

equiv:
design -reset
read_slang --top fdp_fp_fms --ignore-timing old/fdp_fp_fms.sv old/fdp_fp_prefix_add.sv old/fdp_fp_booth_tree.sv old/fdp_fp_lzc.sv
prep -top fdp_fp_fms
flatten
rename fdp_fp_fms old
design -stash old
read_slang --top fdp_fp_fms --ignore-timing new/fdp_fp_fms.sv new/fdp_fp_prefix_add.sv new/fdp_fp_booth_tree.sv new/fdp_fp_lzc.sv
prep -top fdp_fp_fms
flatten
rename fdp_fp_fms new
design -stash new
design -copy-from old -as old old
design -copy-from new -as new new
miter -equiv -flatten -make_outputs old new miter
hierarchy -top miter
opt -fast

end:
