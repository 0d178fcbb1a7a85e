decap cell capacitance at the typical corner, 1.2 V and 27 C
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

x8 supply8 0 sg13g2_decap_8
x4 supply4 0 sg13g2_decap_4
v8 supply8 0 dc 1.2 ac 1
v4 supply4 0 dc 1.2 ac 1

.control
ac lin 1 1meg 1meg
let decap_8 = -imag(i(v8)) / (2 * pi * 1e6)
let decap_4 = -imag(i(v4)) / (2 * pi * 1e6)
print decap_8 decap_4
.endc
.end
