* Kit cell delays at the slow corner against the cell supply
.lib cornerMOSlv.lib mos_ss
.include sg13g2_stdcell.spice
.temp 125
.param supply = 1.08

* Every stage, the input drivers included, sits on the supply under test, so the input slope follows it.
VDD vdd 0 dc {supply}

* INVERTER, FAN-OUT OF FOUR
VINV inv_source 0 pulse(0 {supply} 1n 50p 50p 3n 8n)
XINV_DRIVE inv_a inv_source vdd 0 sg13g2_inv_1
XINV inv_y inv_a vdd 0 sg13g2_inv_1
XINV_LOAD1 inv_l1 inv_y vdd 0 sg13g2_inv_1
XINV_LOAD2 inv_l2 inv_y vdd 0 sg13g2_inv_1
XINV_LOAD3 inv_l3 inv_y vdd 0 sg13g2_inv_1
XINV_LOAD4 inv_l4 inv_y vdd 0 sg13g2_inv_1

* NAND, FAN-OUT OF FOUR
* B is held high, so A switches the output through the series NMOS pair.
VNAND nand_source 0 pulse(0 {supply} 1n 50p 50p 3n 8n)
XNAND_DRIVE nand_a nand_source vdd 0 sg13g2_inv_1
XNAND nand_y nand_a vdd vdd 0 sg13g2_nand2_1
XNAND_LOAD1 nand_l1 nand_y vdd vdd 0 sg13g2_nand2_1
XNAND_LOAD2 nand_l2 nand_y vdd vdd 0 sg13g2_nand2_1
XNAND_LOAD3 nand_l3 nand_y vdd vdd 0 sg13g2_nand2_1
XNAND_LOAD4 nand_l4 nand_y vdd vdd 0 sg13g2_nand2_1

* CLOCK TREE BUFFER
* Four buf_16 inputs and 40 fF of wire, near the 65 to 100 fF that a buf_8 drives in the routed clock tree.
VBUF buf_source 0 pulse(0 {supply} 1n 50p 50p 3n 8n)
XBUF_DRIVE1 buf_b buf_source vdd 0 sg13g2_inv_1
XBUF_DRIVE2 buf_a buf_b vdd 0 sg13g2_inv_4
XBUF buf_x buf_a vdd 0 sg13g2_buf_8
XBUF_LOAD1 buf_l1 buf_x vdd 0 sg13g2_buf_16
XBUF_LOAD2 buf_l2 buf_x vdd 0 sg13g2_buf_16
XBUF_LOAD3 buf_l3 buf_x vdd 0 sg13g2_buf_16
XBUF_LOAD4 buf_l4 buf_x vdd 0 sg13g2_buf_16
CBUF_WIRE buf_x 0 40f

* FLOP CLOCK TO OUTPUT
* Reset is released first, D is high at the first clock edge and low at the second, so Q rises and then falls.
VCLK clk_source 0 pulse(0 {supply} 2n 50p 50p 2n 4n)
XCLK_DRIVE1 clk_b clk_source vdd 0 sg13g2_inv_1
XCLK_DRIVE2 clk clk_b vdd 0 sg13g2_buf_4
VD d 0 pulse(0 {supply} 0.2n 50p 50p 3.8n 20n)
VRESET reset_b 0 pulse(0 {supply} 0.5n 50p 50p 20n 40n)
XFLOP flop_q clk d reset_b 0 0 vdd 0 sg13g2_sdfrbpq_1
XFLOP_LOAD1 flop_l1 flop_q vdd 0 sg13g2_inv_1
XFLOP_LOAD2 flop_l2 flop_q vdd 0 sg13g2_inv_1
XFLOP_LOAD3 flop_l3 flop_q vdd 0 sg13g2_inv_1
XFLOP_LOAD4 flop_l4 flop_q vdd 0 sg13g2_inv_1

.control
* 1.35 V is the kit's other slow Liberty supply, for a check of the deck against the kit's own tables.
foreach value 1.08 1.049 1.031 1.012 1.35
  alterparam supply = $value
  reset
  tran 1p 9n
  let half = $value / 2
  meas tran inv_rise trig v(inv_a) val=$&half fall=1 targ v(inv_y) val=$&half rise=1
  meas tran inv_fall trig v(inv_a) val=$&half rise=1 targ v(inv_y) val=$&half fall=1
  meas tran nand_rise trig v(nand_a) val=$&half fall=1 targ v(nand_y) val=$&half rise=1
  meas tran nand_fall trig v(nand_a) val=$&half rise=1 targ v(nand_y) val=$&half fall=1
  meas tran buf_rise trig v(buf_a) val=$&half rise=1 targ v(buf_x) val=$&half rise=1
  meas tran buf_fall trig v(buf_a) val=$&half fall=1 targ v(buf_x) val=$&half fall=1
  meas tran flop_rise trig v(clk) val=$&half rise=1 targ v(flop_q) val=$&half rise=1
  meas tran flop_fall trig v(clk) val=$&half rise=2 targ v(flop_q) val=$&half fall=1
  echo "delay sg13g2_inv_1 $value $&inv_rise $&inv_fall"
  echo "delay sg13g2_nand2_1 $value $&nand_rise $&nand_fall"
  echo "delay sg13g2_buf_8 $value $&buf_rise $&buf_fall"
  echo "delay sg13g2_sdfrbpq_1 $value $&flop_rise $&flop_fall"
end
.endc
.end
