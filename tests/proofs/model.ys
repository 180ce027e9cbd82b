# ----------------------------------------------------------------------------
# model.ys: one-clock AIGER model of a proof, from a start of zeros
# ----------------------------------------------------------------------------

hierarchy -check
proc
flatten

# Only the assertions are proved, so outputs are ordinary wires
delete -port o:*
opt_clean

memory -nomap
memory_map
opt_clean

# Gated registers become enabled registers of clk
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

opt -fast
setundef -undriven -anyseq
zinit -all
dffunmap
formalff -clk2ff

# The enables that stand for the clock gates are read with clk low
delete -port i:clk
connect -set clk 1'0
opt_clean

chformal -lower
techmap
aigmap
opt -fast
stat
