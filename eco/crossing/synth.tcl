yosys -import

set out_dir $::env(ECO_SYNTH_DIR)
set lib_dir $out_dir/lib

# LIBRARIES
# The added logic maps to the LVT and RVT cells that synthesis uses, and timing repair may swap it later.
set libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib]] 0]
  }
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# ELABORATION
# Each unit's logic stays a module of its own, so that its cells are named after the unit they join.
read_slang --keep-hierarchy -D SYNTHESIS $::env(ECO_LOGIC) --top cr_eco
hierarchy -check -top cr_eco
setattr -mod -set keep_hierarchy 1 cr_eco_regs cr_eco_config

# MAPPING
synth -top cr_eco

# Registers take the names of the wires they drive, so that the inserted flops carry the RTL's names.
splitnets
yosys rename -wire t:*DFF*
dffunmap
dfflibmap {*}$lib_args {*}$dont_use_args
opt
abc -D 870 {*}$lib_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out_dir/stat.txt stat {*}$lib_args
write_json $out_dir/cr_eco.json
write_verilog -noattr $out_dir/cr_eco.v

# CHECK
# With the cells' pin directions known, every net has one driver.
read_liberty -lib {*}$libs
check -assert -mapped
