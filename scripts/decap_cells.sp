* Kit decap cells between VDD and VSS: capacitance, channel resistance and leakage
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

* CELLS
V8 vdd8 0 dc 1.2 ac 1
X8 vdd8 0 sg13g2_decap_8
V4 vdd4 0 dc 1.2 ac 1
X4 vdd4 0 sg13g2_decap_4

* DEVICES OF EACH CELL ALONE
* Sizes as in the kit's cell netlist, for the share of each device in the cell's capacitance.
VN8 n8 0 dc 1.2 ac 1
XN8 0 n8 0 0 sg13_lv_nmos w=840n l=1u ng=2
VP8 p8 0 dc 1.2 ac 1
XP8 p8 0 p8 p8 sg13_lv_pmos w=2u l=1u ng=2
VN4 n4 0 dc 1.2 ac 1
XN4 0 n4 0 0 sg13_lv_nmos w=420n l=1u ng=1
VP4 p4 0 dc 1.2 ac 1
XP4 p4 0 p4 p4 sg13_lv_pmos w=1u l=1u ng=1

* CHANNELS
* Gate at the supply and 10 mV from source to drain. The quasi-static models give no distributed channel
* resistance in AC, so it is taken from this DC figure.
VG g 0 dc 1.2
VNRD nrd 0 dc 0.01
XNR8 nrd g 0 0 sg13_lv_nmos w=840n l=1u ng=2
VNRD4 nrd4 0 dc 0.01
XNR4 nrd4 g 0 0 sg13_lv_nmos w=420n l=1u ng=1
VPRD prd 0 dc 1.19
XPR8 prd 0 g g sg13_lv_pmos w=2u l=1u ng=2
VPRD4 prd4 0 dc 1.19
XPR4 prd4 0 g g sg13_lv_pmos w=1u l=1u ng=1

.control
foreach supply 1.2 1.08
  foreach source V8 V4 VN8 VP8 VN4 VP4 VG
    alter $source dc = $supply
  end
  let drain = $supply - 0.01
  alter VPRD dc = drain
  alter VPRD4 dc = drain
  op
  let rn8 = 0.01 / abs(i(VNRD))
  let rp8 = 0.01 / abs(i(VPRD))
  let rn4 = 0.01 / abs(i(VNRD4))
  let rp4 = 0.01 / abs(i(VPRD4))
  let leak8 = -i(V8)
  let leak4 = -i(V4)
  set dc8 = "$&rn8 $&rp8 $&leak8"
  set dc4 = "$&rn4 $&rp4 $&leak4"
  ac lin 1 10meg 10meg
  let w = 2 * pi * 10e6
  let c8 = -imag(i(V8)) / w
  let c4 = -imag(i(V4)) / w
  let cn8 = -imag(i(VN8)) / w
  let cp8 = -imag(i(VP8)) / w
  let cn4 = -imag(i(VN4)) / w
  let cp4 = -imag(i(VP4)) / w
  echo "cell sg13g2_decap_8 $supply $&c8 $&cn8 $&cp8 $dc8"
  echo "cell sg13g2_decap_4 $supply $&c4 $&cn4 $&cp4 $dc4"
end
.endc
.end
