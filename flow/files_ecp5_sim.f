# ============================================================================
# files_ecp5_sim.f : simulation models of ECP5 primitives
# ============================================================================
sim/ecp5/IB.v
sim/ecp5/OB.v
sim/ecp5/BB.v
sim/ecp5/DCCA.v
sim/ecp5/IFS1P3DX.v
sim/ecp5/IFS1P3BX.v
sim/ecp5/OFS1P3DX.v
sim/ecp5/OFS1P3BX.v
sim/ecp5/DELAYF.v
sim/ecp5/DELAYG.v
sim/ecp5/IDDRX2F.v
sim/ecp5/ODDRX2F.v
sim/ecp5/ECLKSYNCB.v
sim/ecp5/ECLKBRIDGECS.v
sim/ecp5/CLKDIVF.v
sim/ecp5/EHXPLLL.v

# block RAM and multiplier, for the netlist run
sim/ecp5/DP16KD.v
sim/ecp5/MULT18X18D.v
