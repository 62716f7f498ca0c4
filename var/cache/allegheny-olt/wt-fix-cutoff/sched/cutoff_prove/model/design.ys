# running in /work/wt/fix-cutoff//var/cache/allegheny-olt/wt-fix-cutoff/sched/cutoff_prove/src/
read -formal sched_cutoff.v cutoff_harness.sv
prep -top cutoff_harness
flatten
connect -set holdoff \dut.holdoff
connect -set first_check \dut.first_check
connect -set found \dut.found
connect -set found_due \dut.found_due
connect -set armed \dut.armed
connect -set armed_fire \dut.armed_fire
connect -set armed_fire_skew \dut.armed_fire_skew
connect -set cut_low \dut.cut_low
connect -set earliest \dut.earliest
connect -set lead_ext \dut.lead_ext
opt_clean
check -assert

hierarchy -smtcheck
rename -witness
write_jny -no-connections ../model/design.json
write_rtlil ../model/design.il
