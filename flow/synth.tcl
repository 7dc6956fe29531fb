# Synthesis
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set period_ps $::env(PERIOD_PS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the slow corner's cells, regular Vt first
# Flops come from the first flavour. LVT logic is allowed for speed, and SLVT
# is held back for timing repair, which keeps it well under its share.
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_220123.lib
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib $lib_dir/$macro.lib
}

# Keep every flop scan-ready
# DFFHQx4 and the low-active and latch cells have no scan twin, and the
# fractional-drive cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* ASYNC*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read the RTL
set blackbox_args {}
foreach module $::env(BLACKBOXES) {
  lappend blackbox_args --blackboxed-module $module
}
read_slang {*}$::env(FILES) --top $top --keep-hierarchy {*}$blackbox_args
hierarchy -check -top $top

# Drop assertions, which only simulation reads
chformal -remove
delete {t:$print}

# Map generic logic, unit by unit
synth -top $top -run begin:fine
opt -full
synth -top $top -run fine:check
splitnets
yosys rename -wire {t:$*DFF*}

# Map flops and logic to the kit
# The flops have QN alone, so each register gets an inverter on its output.
# With the hierarchy kept, the inverters at unit boundaries stay (about
# 1,600 at the top); mapped flat, they fold into the logic beside them.
if {$::env(FLATTEN)} {
  flatten
  opt_clean -purge
}
dfflibmap -liberty $flop_lib {*}$dont_use_args

# Fold the inverter that a QN flop puts on a register that the RTL keeps
# inverted, before ABC, which would map the remaining feedthrough to a buffer
opt_expr
opt_clean
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $period_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Count cells per unit
tee -q -o $out/cells.json stat -json {*}$liberty_args
tee -o $out/synth_stat.txt stat {*}$liberty_args

# Write the netlist, flat below the top
flatten
opt_clean -purge
check -assert
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
