# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level
# ----------------------------------------------------------------------------
yosys -import

source build/kit/kit.tcl
source flow/lib/common.tcl
source flow/lib/yosys.tcl
load_setup

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set libs {}
foreach vt $synth(vts) {
  lappend libs {*}$kit(libs,$synth(corner),$vt)
}
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
# Every kit macro is known, also those inside a block that stays black.
foreach macro $kit(macros) {
  read_liberty -lib -overwrite $kit(lib,$macro)
}

set dont_use {}
foreach pattern $synth(dont_use) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design(top)]
foreach module [concat $kit(macros) $design(blocks)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[design_files $design(json)]
hierarchy -check -top $design(top)
foreach block $design(blocks) {
  setattr -mod -set keep_hierarchy 1 $block
}
yosys proc

# Register arrays are mapped to flops word by word before generic
# synthesis, which would otherwise merge an array's words into one wide
# word and give its flops names that the RTL does not have.
memory_collect
memory_map

# Flops start at zero, as in the RTL proof, where a register without a reset
# starts so. Otherwise a register that only ever loads a one is replaced by
# that one, and the proof sees the zero it held before its first load
# (run 20's partition: 40 registers and 8 memory inputs differed).
setundef -zero -init t:\$*dff*

# Mark flops by module before flattening; the attributes survive mapping.
foreach pattern $scan(skip_modules) {
  setattr -set scan_skip 1 $pattern/t:\$*dff*
}
foreach pattern $scan(sync_modules) {
  setattr -set sync_stage 1 $pattern/t:\$*dff*
}

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# State registers keep the RTL's encoding: recoded ones have no partner in
# the RTL proof, and every register that they feed is then left unproved.
set synth_args [list -top $design(top) -flatten -noabc -nofsm -extra-map $kit(lcu_map)]
if {$synth(booth)} {
  lappend synth_args -booth
}
synth {*}$synth_args
opt -purge

# The elaborator leaves a parameter on black-box instances, which the
# physical tools cannot read: clear them.
foreach block $design(blocks) {
  set dump [yosys tee -q -s result.string dump t:$block]
  foreach {-> name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$block
  }
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

clockgate -pos $synth(icg) $synth(icg_pins) -tie_lo $synth(icg_test_pin)
foreach gate [selected_names t:$synth(icg)] {
  connect -port $gate $synth(icg_test_pin) $synth(test_port) $design(top)
}

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap {*}$liberty_args {*}$dont_use
opt

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $synth(driver)"
puts $constr "set_load $synth(load_ff)"
close $constr

setundef -zero
abc -script $kit(abc_script,$synth(abc_script)) {*}$liberty_args {*}$dont_use \
  -constr $out/abc.constr -D $synth(period_ps)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit(tie_hi) -locell {*}$kit(tie_lo)

# ---------------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------------

tee -o $out/synth_check.rpt check -mapped
check -assert -mapped
tee -o $out/synth_stat.rpt stat {*}$liberty_args
write_names $out/scan_skip.txt a:scan_skip
write_names $out/sync_flops.txt a:sync_stage
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
