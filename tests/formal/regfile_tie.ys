# Register file tie against the frozen top, equivalence

# Read the frozen top with the rule at the register file
read_slang --top nprach --keep-hierarchy --empty-blackboxes -I gold gold/apb_regs.v gold/arbiter.v gold/butterfly_lane.v gold/clock_gate.v gold/detector.v gold/fft_sequencer.v gold/fh_stage.v gold/hop_buffer.v gold/hop_pattern.v gold/loader.v gold/nprach.v gold/prefix_adder.v gold/regfile.v gold/report_egress.v gold/sram_256x128.v gold/sync_2ff.v gold/tone_ingress.v icg.v sram_macro.v
hierarchy -top nprach
proc

# Flatten only the register file and its clock gates. Every other instance
# becomes ports, which is sound only because its source is the same in both.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy *nprach.u_regfile*
flatten
opt -keepdc -fast
formalff -declockgate
opt_clean -purge
select -assert-none nprach/t:$dlatch
expose -evert nprach/c:* nprach/t:$* %d
opt_clean

# Keep the tied address port out of the name matching
rename -hide nprach/w:u_regfile.write_address
rename nprach gold
design -stash gold

# Read the tied top
read_slang --top nprach --keep-hierarchy --empty-blackboxes -I gate gate/apb_regs.v gate/arbiter.v gate/butterfly_lane.v gate/clock_gate.v gate/detector.v gate/fft_sequencer.v gate/fh_stage.v gate/hop_buffer.v gate/hop_pattern.v gate/loader.v gate/nprach.v gate/prefix_adder.v gate/regfile.v gate/report_egress.v gate/sram_256x128.v gate/sync_2ff.v gate/tone_ingress.v icg.v sram_macro.v
hierarchy -top nprach
proc

setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy *nprach.u_regfile*
flatten
opt -keepdc -fast
formalff -declockgate
opt_clean -purge
select -assert-none nprach/t:$dlatch
expose -evert nprach/c:* nprach/t:$* %d
opt_clean

rename -hide nprach/w:u_regfile.write_address
rename nprach gate
design -stash gate

# Match by name and prove by induction
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
