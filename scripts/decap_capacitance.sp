decap cell capacitance at the typical corner
* Run from a folder that holds the kit's .spiceinit, whose source path finds
* the model and cell files.
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

x4 supply4 0 sg13g2_decap_4
x8 supply8 0 sg13g2_decap_8
v4 supply4 0 dc 1.2 ac 1
v8 supply8 0 dc 1.2 ac 1

.control
ac lin 1 1meg 1meg
let farads4 = -imag(i(v4)) / (2 * pi * 1e6)
let farads8 = -imag(i(v8)) / (2 * pi * 1e6)
echo "sg13g2_decap_4 $&farads4"
echo "sg13g2_decap_8 $&farads8"
.endc
.end
