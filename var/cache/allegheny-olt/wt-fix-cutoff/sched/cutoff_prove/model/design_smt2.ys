# running in /work/wt/fix-cutoff/var/cache/allegheny-olt/wt-fix-cutoff/sched/cutoff_prove/model/
read_rtlil design_prep.il
hierarchy -smtcheck
delete */t:$print
formalff -assume
dffunmap
stat
write_smt2 -wires design_smt2.smt2
