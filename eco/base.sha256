3fc4e5351ed8573efadc8dbbdaee9bcfbc11c35616d11ceb6a91340089ab0ba8  rtl/axi_clock.sv
f2f3e5bc6bd5846c847a8e884f93b1b1c584832f69c7d5567a0e6c157273d0e0  rtl/axi_slave.sv
66f809a8b66abc2d5270ef27b8d60116a6ae064ba49cc62c57870314c714bb07  rtl/broadcast.sv
d148267c95b02260efce5dd724297d92c758d270d1353d119a2381e484c4a7b3  rtl/clock_gate.sv
a37fdafa8c5b444550dffe47de940b709550bb760936aa411f6b55bf66b0cb6e  rtl/core_reset.sv
2746156add7bcd25824296224cdcdcdd9b487110addc0976043535cdcf1dc041  rtl/core_status.sv
34df80b1d067b19257a09864ed973e1811e61c707ba741ab0d6be29a313089af  rtl/credit_counter.sv
3351ce3671df7f39a953a2ee32d1b7dcfa88e335453ee5ea0c50516edd4a416a  rtl/depth_filter.sv
8508b03915f0d584142cadf6b70bfb5376f4826f6a0d87c4267b1e3467fcd7d0  rtl/dibr.sv
a1d36427bb12bfa92702850ae056ec6d14865ceb5e24c9762ca0122e9e0caf4a  rtl/dibr_pkg.sv
eb95f4a210484df47184c701ebc3158556e9d164d3d7a09cb387f4509665166b  rtl/engine_bitmap.sv
56fbf8f8c159bc5c17162ba7c256d29ed7c79fc97313e02f96ca7eb194620f90  rtl/engine_disparity.sv
932006959bddc39584c928355c54ceb134be2d665115e26c617bb2d7bfa7aa2c  rtl/engine_disparity_clamp.sv
c2117f90fd2c5ec7f8be3ac74360ab448db15bd4bc8f5510dec7fbd1a84b1d66  rtl/engine_fill.sv
a3e1f6b003f340ea2155fe50bd22505a799d7bbb4a7d5f2a6a3d4b6f94111c5e  rtl/engine_gap_table.sv
29b655e8a918377a6821a11c4700f2d1f983b8b5f6be9651c17e45c38967caf9  rtl/engine_input_fifo.sv
c1f8b481c4adc440e321c84aa8bb5a00f7617bc705170f18aca26c2571e40936  rtl/engine_issue.sv
145d26bc349de74412e91c0ee507dcbd663367fd8611fcc416ea1d9539c8b8c3  rtl/engine_line_queue.sv
b2be9a838a5ca9b19f73f043754de2967d90fd769db934270e7fc9c88630b390  rtl/engine_output.sv
78d988949ebd2114d75b98029d01ff19804299ec5fc29ea1939e6785c8d35903  rtl/engine_read.sv
ef9bd25f998f9f3217923fa74b083dafc6857c165b1e4ea22462ef6b449c2995  rtl/engine_warp.sv
5292fb8fccbc2a2f7cbdf77c167ca31f6ce357c72385c76faf2a6b61bbac5467  rtl/engine_write.sv
a88d2b20707d9e090109ed430d155d87525b41873b61522197da277895a5a140  rtl/fabric_stage.sv
ce43d00324643b7e423a226a3adf58a2ef976cb88fcff60a090fb72e2e61c1b5  rtl/register_file.sv
e5160dfa1d6376513101dac25edd1d59fab4999647d85769c4a5544f5c1b9970  rtl/source_input.sv
ec71f3ebc1582edf7d5c2156dac9909d7827badd8097ff8fc0040a880fa19c7b  rtl/sram_color.sv
2f04766d0adcc36f088c94c241025d09f53dcaafe8080fc6d6b635ddb67cb2f0  rtl/sram_depth.sv
9d25de32c5300db28ba821e4bd27f1490968aa08d3e73f2c5c2c3a12f60bfe47  rtl/sync_cell.sv
0068d7ab645a94cc8b5e1d53867c3c6d0a0aaed447b33d5d48a5dd74e78a6a47  rtl/view_aligner.sv
35b37051a3461974518ef97bf1869a67d68a6d8d83e4d5fb31f813ebf8f02020  rtl/view_engine.sv
d603f74ea9582f5fd9ca37b11356e45b79069325762965a202d9ee017c5d458c  rtl/view_output.sv
208292e622b7fbd7af565e650e3bf129aaedb10f58d12ecc3a5323e678089c59  model/dibr_model.sv
0dc6c8100e39069a09a6c1cb767ef6d800d563ce7886e9024bbb58e876d476c3  tb/dibr_bench_pkg.sv
41a763c7737546ba65057f4c0296bf7a141913c01439cd9b5f4225998968c40e  tb/dibr_tb.sv
c2c63393fe897a5a11bc0ab4a62ba6534b491df6d8aaa8122bd8775e9c16fad5  tb/dibr_tb_checks.sv
d43710548291735c428cc21e9c1e2fec248339ca585a42ceca0685199d78cce4  design.json
b27434acff0d0e4458fad1bfa5cb8547c760b84292fda58b469d867e8701eca5  designs/view_engine.json
