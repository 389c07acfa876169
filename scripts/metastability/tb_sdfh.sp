* SDFHx1 metastability testbench (scan enable low, data on D)

* supplies
vvdd vdd 0 {vdd}
vse se 0 0
vsi si 0 0

* clock: a load pulse sets the old state, then the test edge at t_clk, held high until
* t_fall so that the master alone resolves, or falling early to hand over to the slave
vclk clk 0 pwl(0 0
+ {t_load-0.625*slew_clk} 0 {t_load+0.625*slew_clk} {vdd}
+ {t_load+200p-0.625*slew_clk} {vdd} {t_load+200p+0.625*slew_clk} 0
+ {t_clk-0.625*slew_clk} 0 {t_clk+0.625*slew_clk} {vdd}
+ {t_fall-0.625*slew_clk} {vdd} {t_fall+0.625*slew_clk} 0 {t_fall+1n} 0)

* data edge: a linear ramp whose 10-90% time is slew_d, centred on t_data
vd d 0 pwl(0 {d_old*vdd}
+ {t_data-0.625*slew_d} {d_old*vdd} {t_data+0.625*slew_d} {(1-d_old)*vdd} {t_stop} {(1-d_old)*vdd})

x1 vss vdd clk se d si qn SDFHx1_ASAP7_75t_SL
vvss vss 0 0
cload qn 0 {c_load}

* The divergence amplifies solver error, so reltol and vntol are tight. A tighter abstol
* stalls the solver, and with vntol this low the operating point will not converge, so the
* run starts from uic and the load pulse sets the state.
* t_max is 1 ps at SS. At TT the SLVT cell needs 0.2 ps, because with 1 ps the step
* sequence injects about 60 uV between the two runs of a pair at the D edge, which
* sets a floor near 1e-16 s.
.options reltol=1e-7 vntol=1e-9
.tran 0.5p {t_stop} 0 {t_max} uic
