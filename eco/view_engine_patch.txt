# written by scripts/eco_patch.py from build/view_engine/final/view_engine.v (sha256 d266975d1174), build/view_engine/final/view_engine.def (sha256 62ef7d78dd76) and build/synth/view_engine_eco/netlist.v (sha256 a13f876f4878)
#
# spares used: instance, type, location (um), distance to its pins' centroid (um), function
#   eco_cell_0 AO221x1_ASAP7_75t_R (65.331, 56.347) 0.0 new cell
#   eco_cell_1 INVx1_ASAP7_75t_L (65.362, 50.313) 0.0 new cell
#   eco_cell_10 AO221x1_ASAP7_75t_R (65.611, 55.787) 0.0 new cell
#   eco_cell_11 AO332x1_ASAP7_75t_R (66.507, 58.141) 0.0 new cell
#   eco_cell_12 AO221x1_ASAP7_75t_R (67.196, 55.542) 0.0 new cell
#   eco_cell_13 INVx1_ASAP7_75t_L (67.149, 54.168) 0.0 new cell
#   eco_cell_14 AO32x1_ASAP7_75t_R (66.588, 50.625) 0.0 new cell
#   eco_cell_15 OAI22x1_ASAP7_75t_R (69.336, 53.001) 0.0 new cell
#   eco_cell_16 INVx1_ASAP7_75t_L (66.015, 54.033) 0.0 new cell
#   eco_cell_17 OR3x1_ASAP7_75t_R (68.039, 53.056) 0.0 new cell
#   eco_cell_18 AO32x1_ASAP7_75t_R (66.954, 51.151) 0.0 new cell
#   eco_cell_19 INVx1_ASAP7_75t_L (65.782, 56.285) 0.0 new cell
#   eco_cell_2 AO32x1_ASAP7_75t_R (65.212, 55.244) 0.0 new cell
#   eco_cell_20 OAI22x1_ASAP7_75t_R (68.705, 51.721) 0.0 new cell
#   eco_cell_21 INVx1_ASAP7_75t_L (66.361, 54.757) 0.0 new cell
#   eco_cell_22 NAND2x1_ASAP7_75t_R (68.230, 51.204) 0.0 new cell
#   eco_cell_23 OR3x1_ASAP7_75t_R (68.231, 51.783) 0.0 new cell
#   eco_cell_24 INVx1_ASAP7_75t_L (66.307, 51.786) 0.0 new cell
#   eco_cell_25 OR5x1_ASAP7_75t_R (69.035, 53.057) 0.0 new cell
#   eco_cell_26 AO32x1_ASAP7_75t_R (69.773, 56.902) 0.0 new cell
#   eco_cell_27 INVx1_ASAP7_75t_L (66.710, 56.535) 0.0 new cell
#   eco_cell_28 OA222x2_ASAP7_75t_R (24.065, 84.711) 0.0 new cell
#   eco_cell_29 OA222x2_ASAP7_75t_R (14.244, 84.463) 0.0 new cell
#   eco_cell_3 INVx1_ASAP7_75t_L (65.384, 55.557) 0.0 new cell
#   eco_cell_30 INVx1_ASAP7_75t_L (65.556, 55.569) 0.0 new cell
#   eco_cell_31 OA222x2_ASAP7_75t_R (20.626, 84.859) 0.0 new cell
#   eco_cell_32 INVx1_ASAP7_75t_L (66.679, 56.746) 0.0 new cell
#   eco_cell_33 OA332x1_ASAP7_75t_R (17.461, 89.530) 0.0 new cell
#   eco_cell_34 INVx1_ASAP7_75t_L (66.814, 57.691) 0.0 new cell
#   eco_cell_35 OA222x2_ASAP7_75t_R (17.657, 84.726) 0.0 new cell
#   eco_cell_36 AND4x1_ASAP7_75t_R (19.343, 85.834) 0.0 new cell
#   eco_cell_37 OA211x2_ASAP7_75t_R (26.728, 85.591) 0.0 new cell
#   eco_cell_38 INVx1_ASAP7_75t_L (66.565, 52.206) 0.0 new cell
#   eco_cell_39 INVx1_ASAP7_75t_L (44.950, 75.420) 0.0 new cell
#   eco_cell_4 AO32x1_ASAP7_75t_R (66.042, 54.335) 0.0 new cell
#   eco_cell_40 AO332x1_ASAP7_75t_R (63.172, 65.250) 0.0 new cell
#   eco_cell_41 INVx1_ASAP7_75t_L (68.840, 55.391) 0.0 new cell
#   eco_cell_42 AOI21x1_ASAP7_75t_R (16.229, 97.990) 0.0 new cell
#   eco_cell_43 INVx1_ASAP7_75t_L (66.828, 50.153) 0.0 new cell
#   eco_cell_44 AO21x1_ASAP7_75t_R (15.397, 88.758) 0.0 new cell
#   eco_cell_45 AO32x1_ASAP7_75t_R (13.945, 87.722) 0.0 new cell
#   eco_cell_46 AO32x1_ASAP7_75t_R (13.913, 88.117) 0.0 new cell
#   eco_cell_47 INVx1_ASAP7_75t_L (66.693, 49.478) 0.0 new cell
#   eco_cell_48 AO32x1_ASAP7_75t_R (13.854, 87.856) 0.0 new cell
#   eco_cell_49 AO32x1_ASAP7_75t_R (14.138, 87.597) 0.0 new cell
#   eco_cell_5 OR3x1_ASAP7_75t_R (65.773, 56.017) 0.0 new cell
#   eco_cell_50 AO32x1_ASAP7_75t_R (13.974, 86.820) 0.0 new cell
#   eco_cell_51 AO32x1_ASAP7_75t_R (14.480, 86.441) 0.0 new cell
#   eco_cell_52 AO32x1_ASAP7_75t_R (16.228, 87.505) 0.0 new cell
#   eco_cell_53 INVx1_ASAP7_75t_L (67.119, 50.280) 0.0 new cell
#   eco_cell_54 AO32x1_ASAP7_75t_R (14.320, 87.090) 0.0 new cell
#   eco_cell_55 AO32x1_ASAP7_75t_R (14.837, 86.972) 0.0 new cell
#   eco_cell_56 AO32x1_ASAP7_75t_R (15.815, 87.517) 0.0 new cell
#   eco_cell_57 INVx1_ASAP7_75t_L (66.903, 51.360) 0.0 new cell
#   eco_cell_58 AO32x1_ASAP7_75t_R (15.792, 88.196) 0.0 new cell
#   eco_cell_59 AO32x1_ASAP7_75t_R (15.589, 88.443) 0.0 new cell
#   eco_cell_6 INVx1_ASAP7_75t_L (66.150, 59.472) 0.0 new cell
#   eco_cell_60 AO32x1_ASAP7_75t_R (15.313, 86.571) 0.0 new cell
#   eco_cell_61 AO32x1_ASAP7_75t_R (15.644, 87.159) 0.0 new cell
#   eco_cell_62 AO32x1_ASAP7_75t_R (16.154, 87.162) 0.0 new cell
#   eco_cell_63 INVx1_ASAP7_75t_L (67.973, 50.847) 0.0 new cell
#   eco_cell_64 AO32x1_ASAP7_75t_R (15.350, 87.201) 0.0 new cell
#   eco_cell_65 INVx1_ASAP7_75t_L (68.486, 50.982) 0.0 new cell
#   eco_cell_66 INVx1_ASAP7_75t_L (69.609, 54.776) 0.0 new cell
#   eco_cell_67 INVx1_ASAP7_75t_L (23.366, 88.506) 0.0 new cell
#   eco_cell_68 INVx1_ASAP7_75t_L (22.756, 82.744) 0.0 new cell
#   eco_cell_69 INVx1_ASAP7_75t_L (22.867, 82.670) 0.0 new cell
#   eco_cell_7 AO32x1_ASAP7_75t_R (65.761, 56.325) 0.0 new cell
#   eco_cell_70 INVx1_ASAP7_75t_L (12.664, 82.525) 0.0 new cell
#   eco_cell_71 INVx1_ASAP7_75t_L (13.266, 88.265) 0.0 new cell
#   eco_cell_72 INVx1_ASAP7_75t_L (12.491, 82.834) 0.0 new cell
#   eco_cell_73 INVx1_ASAP7_75t_L (22.340, 82.990) 0.0 new cell
#   eco_cell_74 INVx1_ASAP7_75t_L (22.522, 83.003) 0.0 new cell
#   eco_cell_75 INVx1_ASAP7_75t_L (14.558, 88.626) 0.0 new cell
#   eco_cell_76 INVx1_ASAP7_75t_L (21.547, 90.195) 0.0 new cell
#   eco_cell_77 INVx1_ASAP7_75t_L (13.408, 89.999) 0.0 new cell
#   eco_cell_78 INVx1_ASAP7_75t_L (13.878, 90.086) 0.0 new cell
#   eco_cell_79 INVx1_ASAP7_75t_L (14.132, 82.706) 0.0 new cell
#   eco_cell_8 INVx1_ASAP7_75t_L (65.411, 54.757) 0.0 new cell
#   eco_cell_80 INVx1_ASAP7_75t_L (20.787, 88.554) 0.0 new cell
#   eco_cell_81 INVx1_ASAP7_75t_L (14.414, 82.832) 0.0 new cell
#   eco_cell_82 INVx1_ASAP7_75t_L (23.949, 88.568) 0.0 new cell
#   eco_cell_83 INVx1_ASAP7_75t_L (16.662, 93.929) 0.0 new cell
#   eco_cell_9 OA331x1_ASAP7_75t_R (65.812, 56.100) 0.0 new cell
#   spare_0_2_18 SDFHx1_ASAP7_75t_L (8.910, 76.950) 9.2 register u_line_queue.g_line[1].stored_keep_first
#   spare_0_2_19 SDFHx1_ASAP7_75t_L (10.260, 76.950) 9.2 register u_line_queue.g_line[14].stored_keep_first
#   spare_0_2_20 SDFHx1_ASAP7_75t_L (11.610, 76.950) 8.7 register u_line_queue.g_line[13].stored_keep_first
#   spare_0_2_21 SDFHx1_ASAP7_75t_L (8.910, 76.140) 9.9 register u_line_queue.g_line[2].stored_keep_first
#   spare_0_3_18 SDFHx1_ASAP7_75t_L (8.910, 92.610) 6.9 register u_line_queue.g_line[11].stored_keep_first
#   spare_0_3_19 SDFHx1_ASAP7_75t_L (10.260, 92.610) 5.9 register u_line_queue.g_line[10].stored_keep_first
#   spare_0_3_20 SDFHx1_ASAP7_75t_L (11.610, 92.610) 6.2 register u_line_queue.g_line[0].stored_keep_first
#   spare_0_3_21 SDFHx1_ASAP7_75t_L (8.910, 93.420) 9.9 register u_line_queue.g_line[12].stored_keep_first
#   spare_1_2_18 SDFHx1_ASAP7_75t_L (28.890, 76.950) 11.3 register u_line_queue.g_line[6].stored_keep_first
#   spare_1_2_19 SDFHx1_ASAP7_75t_L (30.240, 76.950) 13.3 register u_line_queue.g_line[8].stored_keep_first
#   spare_1_2_20 SDFHx1_ASAP7_75t_L (31.590, 76.950) 14.5 register u_line_queue.g_line[9].stored_keep_first
#   spare_1_2_21 SDFHx1_ASAP7_75t_L (28.890, 76.140) 11.8 register u_line_queue.g_line[7].stored_keep_first
#   spare_1_3_18 SDFHx1_ASAP7_75t_L (28.890, 92.610) 8.5 register u_line_queue.g_line[15].stored_keep_first
#   spare_1_3_19 SDFHx1_ASAP7_75t_L (30.240, 92.610) 10.7 register u_line_queue.g_line[4].stored_keep_first
#   spare_1_3_20 SDFHx1_ASAP7_75t_L (31.590, 92.610) 13.8 register u_line_queue.g_line[5].stored_keep_first
#   spare_1_3_21 SDFHx1_ASAP7_75t_L (28.890, 93.420) 12.6 register u_line_queue.g_line[3].stored_keep_first
#   spare_3_1_21 SDFHx1_ASAP7_75t_L (68.904, 60.750) 4.5 register u_fill.fill_keep_first
#
# the applied patch is proved equal to the new netlist at all 10352 compare points by SAT sweeping
#
# changed registers, mended inside their cones unless a reconnected pin below is theirs ('held': a hold mux on an ungated base register)
#   u_output.g_entry[0].stored[0]
#   u_output.g_entry[0].stored[10]
#   u_output.g_entry[0].stored[11]
#   u_output.g_entry[0].stored[12]
#   u_output.g_entry[0].stored[13]
#   u_output.g_entry[0].stored[14]
#   u_output.g_entry[0].stored[15]
#   u_output.g_entry[0].stored[16]
#   u_output.g_entry[0].stored[17]
#   u_output.g_entry[0].stored[18]
#   u_output.g_entry[0].stored[19]
#   u_output.g_entry[0].stored[1]
#   u_output.g_entry[0].stored[20]
#   u_output.g_entry[0].stored[21]
#   u_output.g_entry[0].stored[22]
#   u_output.g_entry[0].stored[23]
#   u_output.g_entry[0].stored[24]
#   u_output.g_entry[0].stored[25]
#   u_output.g_entry[0].stored[26]
#   u_output.g_entry[0].stored[27]
#   u_output.g_entry[0].stored[28]
#   u_output.g_entry[0].stored[29]
#   u_output.g_entry[0].stored[2]
#   u_output.g_entry[0].stored[30]
#   u_output.g_entry[0].stored[31]
#   u_output.g_entry[0].stored[32]
#   u_output.g_entry[0].stored[33]
#   u_output.g_entry[0].stored[34]
#   u_output.g_entry[0].stored[35]
#   u_output.g_entry[0].stored[36]
#   u_output.g_entry[0].stored[37]
#   u_output.g_entry[0].stored[38]
#   u_output.g_entry[0].stored[39]
#   u_output.g_entry[0].stored[3]
#   u_output.g_entry[0].stored[40]
#   u_output.g_entry[0].stored[41]
#   u_output.g_entry[0].stored[42]
#   u_output.g_entry[0].stored[43]
#   u_output.g_entry[0].stored[44]
#   u_output.g_entry[0].stored[45]
#   u_output.g_entry[0].stored[46]
#   u_output.g_entry[0].stored[47]
#   u_output.g_entry[0].stored[48]
#   u_output.g_entry[0].stored[49]
#   u_output.g_entry[0].stored[4]
#   u_output.g_entry[0].stored[50]
#   u_output.g_entry[0].stored[51]
#   u_output.g_entry[0].stored[52]
#   u_output.g_entry[0].stored[53]
#   u_output.g_entry[0].stored[54]
#   u_output.g_entry[0].stored[55]
#   u_output.g_entry[0].stored[56]
#   u_output.g_entry[0].stored[57]
#   u_output.g_entry[0].stored[58]
#   u_output.g_entry[0].stored[59]
#   u_output.g_entry[0].stored[5]
#   u_output.g_entry[0].stored[6]
#   u_output.g_entry[0].stored[7]
#   u_output.g_entry[0].stored[8]
#   u_output.g_entry[0].stored[9]
#   u_output.g_entry[1].stored[0]
#   u_output.g_entry[1].stored[10]
#   u_output.g_entry[1].stored[11]
#   u_output.g_entry[1].stored[12]
#   u_output.g_entry[1].stored[13]
#   u_output.g_entry[1].stored[14]
#   u_output.g_entry[1].stored[15]
#   u_output.g_entry[1].stored[16]
#   u_output.g_entry[1].stored[17]
#   u_output.g_entry[1].stored[18]
#   u_output.g_entry[1].stored[19]
#   u_output.g_entry[1].stored[1]
#   u_output.g_entry[1].stored[20]
#   u_output.g_entry[1].stored[21]
#   u_output.g_entry[1].stored[22]
#   u_output.g_entry[1].stored[23]
#   u_output.g_entry[1].stored[24]
#   u_output.g_entry[1].stored[25]
#   u_output.g_entry[1].stored[26]
#   u_output.g_entry[1].stored[27]
#   u_output.g_entry[1].stored[28]
#   u_output.g_entry[1].stored[29]
#   u_output.g_entry[1].stored[2]
#   u_output.g_entry[1].stored[30]
#   u_output.g_entry[1].stored[31]
#   u_output.g_entry[1].stored[32]
#   u_output.g_entry[1].stored[33]
#   u_output.g_entry[1].stored[34]
#   u_output.g_entry[1].stored[35]
#   u_output.g_entry[1].stored[36]
#   u_output.g_entry[1].stored[37]
#   u_output.g_entry[1].stored[38]
#   u_output.g_entry[1].stored[39]
#   u_output.g_entry[1].stored[3]
#   u_output.g_entry[1].stored[40]
#   u_output.g_entry[1].stored[41]
#   u_output.g_entry[1].stored[42]
#   u_output.g_entry[1].stored[43]
#   u_output.g_entry[1].stored[44]
#   u_output.g_entry[1].stored[45]
#   u_output.g_entry[1].stored[46]
#   u_output.g_entry[1].stored[47]
#   u_output.g_entry[1].stored[48]
#   u_output.g_entry[1].stored[49]
#   u_output.g_entry[1].stored[4]
#   u_output.g_entry[1].stored[50]
#   u_output.g_entry[1].stored[51]
#   u_output.g_entry[1].stored[52]
#   u_output.g_entry[1].stored[53]
#   u_output.g_entry[1].stored[54]
#   u_output.g_entry[1].stored[55]
#   u_output.g_entry[1].stored[56]
#   u_output.g_entry[1].stored[57]
#   u_output.g_entry[1].stored[58]
#   u_output.g_entry[1].stored[59]
#   u_output.g_entry[1].stored[5]
#   u_output.g_entry[1].stored[6]
#   u_output.g_entry[1].stored[7]
#   u_output.g_entry[1].stored[8]
#   u_output.g_entry[1].stored[9]
#   u_output.g_entry[2].stored[0]
#   u_output.g_entry[2].stored[10]
#   u_output.g_entry[2].stored[11]
#   u_output.g_entry[2].stored[12]
#   u_output.g_entry[2].stored[13]
#   u_output.g_entry[2].stored[14]
#   u_output.g_entry[2].stored[15]
#   u_output.g_entry[2].stored[16]
#   u_output.g_entry[2].stored[17]
#   u_output.g_entry[2].stored[18]
#   u_output.g_entry[2].stored[19]
#   u_output.g_entry[2].stored[1]
#   u_output.g_entry[2].stored[20]
#   u_output.g_entry[2].stored[21]
#   u_output.g_entry[2].stored[22]
#   u_output.g_entry[2].stored[23]
#   u_output.g_entry[2].stored[24]
#   u_output.g_entry[2].stored[25]
#   u_output.g_entry[2].stored[26]
#   u_output.g_entry[2].stored[27]
#   u_output.g_entry[2].stored[28]
#   u_output.g_entry[2].stored[29]
#   u_output.g_entry[2].stored[2]
#   u_output.g_entry[2].stored[30]
#   u_output.g_entry[2].stored[31]
#   u_output.g_entry[2].stored[32]
#   u_output.g_entry[2].stored[33]
#   u_output.g_entry[2].stored[34]
#   u_output.g_entry[2].stored[35]
#   u_output.g_entry[2].stored[36]
#   u_output.g_entry[2].stored[37]
#   u_output.g_entry[2].stored[38]
#   u_output.g_entry[2].stored[39]
#   u_output.g_entry[2].stored[3]
#   u_output.g_entry[2].stored[40]
#   u_output.g_entry[2].stored[41]
#   u_output.g_entry[2].stored[42]
#   u_output.g_entry[2].stored[43]
#   u_output.g_entry[2].stored[44]
#   u_output.g_entry[2].stored[45]
#   u_output.g_entry[2].stored[46]
#   u_output.g_entry[2].stored[47]
#   u_output.g_entry[2].stored[48]
#   u_output.g_entry[2].stored[49]
#   u_output.g_entry[2].stored[4]
#   u_output.g_entry[2].stored[50]
#   u_output.g_entry[2].stored[51]
#   u_output.g_entry[2].stored[52]
#   u_output.g_entry[2].stored[53]
#   u_output.g_entry[2].stored[54]
#   u_output.g_entry[2].stored[55]
#   u_output.g_entry[2].stored[56]
#   u_output.g_entry[2].stored[57]
#   u_output.g_entry[2].stored[58]
#   u_output.g_entry[2].stored[59]
#   u_output.g_entry[2].stored[5]
#   u_output.g_entry[2].stored[6]
#   u_output.g_entry[2].stored[7]
#   u_output.g_entry[2].stored[8]
#   u_output.g_entry[2].stored[9]
#   u_output.g_entry[3].stored[0]
#   u_output.g_entry[3].stored[10]
#   u_output.g_entry[3].stored[11]
#   u_output.g_entry[3].stored[12]
#   u_output.g_entry[3].stored[13]
#   u_output.g_entry[3].stored[14]
#   u_output.g_entry[3].stored[15]
#   u_output.g_entry[3].stored[16]
#   u_output.g_entry[3].stored[17]
#   u_output.g_entry[3].stored[18]
#   u_output.g_entry[3].stored[19]
#   u_output.g_entry[3].stored[1]
#   u_output.g_entry[3].stored[20]
#   u_output.g_entry[3].stored[21]
#   u_output.g_entry[3].stored[22]
#   u_output.g_entry[3].stored[23]
#   u_output.g_entry[3].stored[24]
#   u_output.g_entry[3].stored[25]
#   u_output.g_entry[3].stored[26]
#   u_output.g_entry[3].stored[27]
#   u_output.g_entry[3].stored[28]
#   u_output.g_entry[3].stored[29]
#   u_output.g_entry[3].stored[2]
#   u_output.g_entry[3].stored[30]
#   u_output.g_entry[3].stored[31]
#   u_output.g_entry[3].stored[32]
#   u_output.g_entry[3].stored[33]
#   u_output.g_entry[3].stored[34]
#   u_output.g_entry[3].stored[35]
#   u_output.g_entry[3].stored[36]
#   u_output.g_entry[3].stored[37]
#   u_output.g_entry[3].stored[38]
#   u_output.g_entry[3].stored[39]
#   u_output.g_entry[3].stored[3]
#   u_output.g_entry[3].stored[40]
#   u_output.g_entry[3].stored[41]
#   u_output.g_entry[3].stored[42]
#   u_output.g_entry[3].stored[43]
#   u_output.g_entry[3].stored[44]
#   u_output.g_entry[3].stored[45]
#   u_output.g_entry[3].stored[46]
#   u_output.g_entry[3].stored[47]
#   u_output.g_entry[3].stored[48]
#   u_output.g_entry[3].stored[49]
#   u_output.g_entry[3].stored[4]
#   u_output.g_entry[3].stored[50]
#   u_output.g_entry[3].stored[51]
#   u_output.g_entry[3].stored[52]
#   u_output.g_entry[3].stored[53]
#   u_output.g_entry[3].stored[54]
#   u_output.g_entry[3].stored[55]
#   u_output.g_entry[3].stored[56]
#   u_output.g_entry[3].stored[57]
#   u_output.g_entry[3].stored[58]
#   u_output.g_entry[3].stored[59]
#   u_output.g_entry[3].stored[5]
#   u_output.g_entry[3].stored[6]
#   u_output.g_entry[3].stored[7]
#   u_output.g_entry[3].stored[8]
#   u_output.g_entry[3].stored[9]
#   u_output.g_entry[4].stored[0]
#   u_output.g_entry[4].stored[10]
#   u_output.g_entry[4].stored[11]
#   u_output.g_entry[4].stored[12]
#   u_output.g_entry[4].stored[13]
#   u_output.g_entry[4].stored[14]
#   u_output.g_entry[4].stored[15]
#   u_output.g_entry[4].stored[16]
#   u_output.g_entry[4].stored[17]
#   u_output.g_entry[4].stored[18]
#   u_output.g_entry[4].stored[19]
#   u_output.g_entry[4].stored[1]
#   u_output.g_entry[4].stored[20]
#   u_output.g_entry[4].stored[21]
#   u_output.g_entry[4].stored[22]
#   u_output.g_entry[4].stored[23]
#   u_output.g_entry[4].stored[24]
#   u_output.g_entry[4].stored[25]
#   u_output.g_entry[4].stored[26]
#   u_output.g_entry[4].stored[27]
#   u_output.g_entry[4].stored[28]
#   u_output.g_entry[4].stored[29]
#   u_output.g_entry[4].stored[2]
#   u_output.g_entry[4].stored[30]
#   u_output.g_entry[4].stored[31]
#   u_output.g_entry[4].stored[32]
#   u_output.g_entry[4].stored[33]
#   u_output.g_entry[4].stored[34]
#   u_output.g_entry[4].stored[35]
#   u_output.g_entry[4].stored[36]
#   u_output.g_entry[4].stored[37]
#   u_output.g_entry[4].stored[38]
#   u_output.g_entry[4].stored[39]
#   u_output.g_entry[4].stored[3]
#   u_output.g_entry[4].stored[40]
#   u_output.g_entry[4].stored[41]
#   u_output.g_entry[4].stored[42]
#   u_output.g_entry[4].stored[43]
#   u_output.g_entry[4].stored[44]
#   u_output.g_entry[4].stored[45]
#   u_output.g_entry[4].stored[46]
#   u_output.g_entry[4].stored[47]
#   u_output.g_entry[4].stored[48]
#   u_output.g_entry[4].stored[49]
#   u_output.g_entry[4].stored[4]
#   u_output.g_entry[4].stored[50]
#   u_output.g_entry[4].stored[51]
#   u_output.g_entry[4].stored[52]
#   u_output.g_entry[4].stored[53]
#   u_output.g_entry[4].stored[54]
#   u_output.g_entry[4].stored[55]
#   u_output.g_entry[4].stored[56]
#   u_output.g_entry[4].stored[57]
#   u_output.g_entry[4].stored[58]
#   u_output.g_entry[4].stored[59]
#   u_output.g_entry[4].stored[5]
#   u_output.g_entry[4].stored[6]
#   u_output.g_entry[4].stored[7]
#   u_output.g_entry[4].stored[8]
#   u_output.g_entry[4].stored[9]
#   u_output.g_entry[5].stored[0]
#   u_output.g_entry[5].stored[10]
#   u_output.g_entry[5].stored[11]
#   u_output.g_entry[5].stored[12]
#   u_output.g_entry[5].stored[13]
#   u_output.g_entry[5].stored[14]
#   u_output.g_entry[5].stored[15]
#   u_output.g_entry[5].stored[16]
#   u_output.g_entry[5].stored[17]
#   u_output.g_entry[5].stored[18]
#   u_output.g_entry[5].stored[19]
#   u_output.g_entry[5].stored[1]
#   u_output.g_entry[5].stored[20]
#   u_output.g_entry[5].stored[21]
#   u_output.g_entry[5].stored[22]
#   u_output.g_entry[5].stored[23]
#   u_output.g_entry[5].stored[24]
#   u_output.g_entry[5].stored[25]
#   u_output.g_entry[5].stored[26]
#   u_output.g_entry[5].stored[27]
#   u_output.g_entry[5].stored[28]
#   u_output.g_entry[5].stored[29]
#   u_output.g_entry[5].stored[2]
#   u_output.g_entry[5].stored[30]
#   u_output.g_entry[5].stored[31]
#   u_output.g_entry[5].stored[32]
#   u_output.g_entry[5].stored[33]
#   u_output.g_entry[5].stored[34]
#   u_output.g_entry[5].stored[35]
#   u_output.g_entry[5].stored[36]
#   u_output.g_entry[5].stored[37]
#   u_output.g_entry[5].stored[38]
#   u_output.g_entry[5].stored[39]
#   u_output.g_entry[5].stored[3]
#   u_output.g_entry[5].stored[40]
#   u_output.g_entry[5].stored[41]
#   u_output.g_entry[5].stored[42]
#   u_output.g_entry[5].stored[43]
#   u_output.g_entry[5].stored[44]
#   u_output.g_entry[5].stored[45]
#   u_output.g_entry[5].stored[46]
#   u_output.g_entry[5].stored[47]
#   u_output.g_entry[5].stored[48]
#   u_output.g_entry[5].stored[49]
#   u_output.g_entry[5].stored[4]
#   u_output.g_entry[5].stored[50]
#   u_output.g_entry[5].stored[51]
#   u_output.g_entry[5].stored[52]
#   u_output.g_entry[5].stored[53]
#   u_output.g_entry[5].stored[54]
#   u_output.g_entry[5].stored[55]
#   u_output.g_entry[5].stored[56]
#   u_output.g_entry[5].stored[57]
#   u_output.g_entry[5].stored[58]
#   u_output.g_entry[5].stored[59]
#   u_output.g_entry[5].stored[5]
#   u_output.g_entry[5].stored[6]
#   u_output.g_entry[5].stored[7]
#   u_output.g_entry[5].stored[8]
#   u_output.g_entry[5].stored[9]
# new registers on spare flops
#   u_fill.fill_keep_first on spare_3_1_21
#   u_line_queue.g_line[0].stored_keep_first on spare_0_3_20 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[10].stored_keep_first on spare_0_3_19 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[11].stored_keep_first on spare_0_3_18 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[12].stored_keep_first on spare_0_3_21 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[13].stored_keep_first on spare_0_2_20 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[14].stored_keep_first on spare_0_2_19 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[15].stored_keep_first on spare_1_3_18 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[1].stored_keep_first on spare_0_2_18 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[2].stored_keep_first on spare_0_2_21 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[3].stored_keep_first on spare_1_3_21 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[4].stored_keep_first on spare_1_3_19 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[5].stored_keep_first on spare_1_3_20 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[6].stored_keep_first on spare_1_2_18 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[7].stored_keep_first on spare_1_2_21 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[8].stored_keep_first on spare_1_2_19 (no hold mux: it holds its value while its clock gate is shut)
#   u_line_queue.g_line[9].stored_keep_first on spare_1_2_20 (no hold mux: it holds its value while its clock gate is shut)
# dropped registers (left in place)
# changed clock gate enables
# changed outputs and macro inputs
# reconnected base pins: instance pin, old net -> new net
#   _32533_ A1 _10902_ -> eco_net_18
#   _32536_ B2 _10902_ -> eco_net_18
#   _32618_ A1 _10987_ -> eco_net_19
#   _32621_ B2 _10987_ -> eco_net_19
# base cells left in place without load
#   _32531_ OAI21x1_ASAP7_75t_L
#   _32616_ OAI21x1_ASAP7_75t_L
#
# spares near the change's loads: type, need, free within 20 um, within 40 um, free in all
#   AND2x2_ASAP7_75t_L 0 4 15 30
#   AND4x1_ASAP7_75t_R 1 0 0 0
#   AO21x1_ASAP7_75t_R 1 0 0 0
#   AO221x1_ASAP7_75t_R 3 0 0 0
#   AO22x1_ASAP7_75t_L 0 4 15 30
#   AO32x1_ASAP7_75t_R 22 0 0 0
#   AO332x1_ASAP7_75t_R 2 0 0 0
#   AOI21x1_ASAP7_75t_L 0 5 14 30
#   AOI21x1_ASAP7_75t_R 1 0 0 0
#   AOI22x1_ASAP7_75t_L 0 4 15 30
#   BUFx2_ASAP7_75t_L 0 5 14 30
#   INVx1_ASAP7_75t_L 40 10 30 60
#   NAND2x1_ASAP7_75t_L 0 10 28 60
#   NAND2x1_ASAP7_75t_R 1 0 0 0
#   NOR2x1_ASAP7_75t_L 0 10 30 60
#   OA211x2_ASAP7_75t_R 1 0 0 0
#   OA222x2_ASAP7_75t_R 4 0 0 0
#   OA331x1_ASAP7_75t_R 1 0 0 0
#   OA332x1_ASAP7_75t_R 1 0 0 0
#   OAI21x1_ASAP7_75t_L 0 5 15 30
#   OAI22x1_ASAP7_75t_L 0 4 14 30
#   OAI22x1_ASAP7_75t_R 2 0 0 0
#   OR2x2_ASAP7_75t_L 0 4 14 30
#   OR3x1_ASAP7_75t_R 3 0 0 0
#   OR5x1_ASAP7_75t_R 1 0 0 0
#   SDFHx1_ASAP7_75t_L 17 19 58 120
#   XNOR2x1_ASAP7_75t_L 0 10 29 60
#   XOR2x1_ASAP7_75t_L 0 8 29 60
#
# size: 84 new cells and 17 spare cells (AND4x1_ASAP7_75t_R 1, AO21x1_ASAP7_75t_R 1, AO221x1_ASAP7_75t_R 3, AO32x1_ASAP7_75t_R 22, AO332x1_ASAP7_75t_R 2, AOI21x1_ASAP7_75t_R 1, INVx1_ASAP7_75t_L 40, NAND2x1_ASAP7_75t_R 1, OA211x2_ASAP7_75t_R 1, OA222x2_ASAP7_75t_R 4, OA331x1_ASAP7_75t_R 1, OA332x1_ASAP7_75t_R 1, OAI22x1_ASAP7_75t_R 2, OR3x1_ASAP7_75t_R 3, OR5x1_ASAP7_75t_R 1, SDFHx1_ASAP7_75t_L 17), 17 registers, 4 base pins reconnected, 84 new nets; mapped by new cells of the kit, as synthesis chose them
net eco_net_18
net eco_net_19
net eco_net_20
net eco_net_21
net eco_net_22
net eco_net_23
net eco_net_24
net eco_net_25
net eco_net_26
net eco_net_27
net eco_net_28
net eco_net_29
net eco_net_30
net eco_net_31
net eco_net_32
net eco_net_33
net eco_net_34
net eco_net_35
net eco_net_36
net eco_net_37
net eco_net_38
net eco_net_39
net eco_net_40
net eco_net_41
net eco_net_42
net eco_net_43
net eco_net_44
net eco_net_45
net eco_net_46
net eco_net_47
net eco_net_48
net eco_net_49
net eco_net_50
net eco_net_51
net eco_net_52
net eco_net_53
net eco_net_54
net eco_net_55
net eco_net_56
net eco_net_57
net eco_net_58
net eco_net_59
net eco_net_60
net eco_net_61
net eco_net_62
net eco_net_63
net eco_net_64
net eco_net_65
net eco_net_66
net eco_net_67
net eco_net_68
net eco_net_69
net eco_net_70
net eco_net_71
net eco_net_72
net eco_net_73
net eco_net_74
net eco_net_75
net eco_net_76
net eco_net_77
net eco_net_78
net eco_net_79
net eco_net_80
net eco_net_81
net eco_net_82
net eco_net_83
net eco_net_84
net eco_net_85
net eco_net_86
net eco_net_87
net eco_net_88
net eco_net_89
net eco_net_90
net eco_net_91
net eco_net_92
net eco_net_93
net eco_net_94
net eco_net_95
net eco_net_96
net eco_net_97
net eco_net_98
net eco_net_99
net eco_net_100
net eco_net_101
cell eco_cell_0 AO221x1_ASAP7_75t_R 65.331 56.347
cell eco_cell_1 INVx1_ASAP7_75t_L 65.362 50.313
cell eco_cell_10 AO221x1_ASAP7_75t_R 65.611 55.787
cell eco_cell_11 AO332x1_ASAP7_75t_R 66.507 58.141
cell eco_cell_12 AO221x1_ASAP7_75t_R 67.196 55.542
cell eco_cell_13 INVx1_ASAP7_75t_L 67.149 54.168
cell eco_cell_14 AO32x1_ASAP7_75t_R 66.588 50.625
cell eco_cell_15 OAI22x1_ASAP7_75t_R 69.336 53.001
cell eco_cell_16 INVx1_ASAP7_75t_L 66.015 54.033
cell eco_cell_17 OR3x1_ASAP7_75t_R 68.039 53.056
cell eco_cell_18 AO32x1_ASAP7_75t_R 66.954 51.151
cell eco_cell_19 INVx1_ASAP7_75t_L 65.782 56.285
cell eco_cell_2 AO32x1_ASAP7_75t_R 65.212 55.244
cell eco_cell_20 OAI22x1_ASAP7_75t_R 68.705 51.721
cell eco_cell_21 INVx1_ASAP7_75t_L 66.361 54.757
cell eco_cell_22 NAND2x1_ASAP7_75t_R 68.230 51.204
cell eco_cell_23 OR3x1_ASAP7_75t_R 68.231 51.783
cell eco_cell_24 INVx1_ASAP7_75t_L 66.307 51.786
cell eco_cell_25 OR5x1_ASAP7_75t_R 69.035 53.057
cell eco_cell_26 AO32x1_ASAP7_75t_R 69.773 56.902
cell eco_cell_27 INVx1_ASAP7_75t_L 66.710 56.535
cell eco_cell_28 OA222x2_ASAP7_75t_R 24.065 84.711
cell eco_cell_29 OA222x2_ASAP7_75t_R 14.244 84.463
cell eco_cell_3 INVx1_ASAP7_75t_L 65.384 55.557
cell eco_cell_30 INVx1_ASAP7_75t_L 65.556 55.569
cell eco_cell_31 OA222x2_ASAP7_75t_R 20.626 84.859
cell eco_cell_32 INVx1_ASAP7_75t_L 66.679 56.746
cell eco_cell_33 OA332x1_ASAP7_75t_R 17.461 89.530
cell eco_cell_34 INVx1_ASAP7_75t_L 66.814 57.691
cell eco_cell_35 OA222x2_ASAP7_75t_R 17.657 84.726
cell eco_cell_36 AND4x1_ASAP7_75t_R 19.343 85.834
cell eco_cell_37 OA211x2_ASAP7_75t_R 26.728 85.591
cell eco_cell_38 INVx1_ASAP7_75t_L 66.565 52.206
cell eco_cell_39 INVx1_ASAP7_75t_L 44.950 75.420
cell eco_cell_4 AO32x1_ASAP7_75t_R 66.042 54.335
cell eco_cell_40 AO332x1_ASAP7_75t_R 63.172 65.250
cell eco_cell_41 INVx1_ASAP7_75t_L 68.840 55.391
cell eco_cell_42 AOI21x1_ASAP7_75t_R 16.229 97.990
cell eco_cell_43 INVx1_ASAP7_75t_L 66.828 50.153
cell eco_cell_44 AO21x1_ASAP7_75t_R 15.397 88.758
cell eco_cell_45 AO32x1_ASAP7_75t_R 13.945 87.722
cell eco_cell_46 AO32x1_ASAP7_75t_R 13.913 88.117
cell eco_cell_47 INVx1_ASAP7_75t_L 66.693 49.478
cell eco_cell_48 AO32x1_ASAP7_75t_R 13.854 87.856
cell eco_cell_49 AO32x1_ASAP7_75t_R 14.138 87.597
cell eco_cell_5 OR3x1_ASAP7_75t_R 65.773 56.017
cell eco_cell_50 AO32x1_ASAP7_75t_R 13.974 86.820
cell eco_cell_51 AO32x1_ASAP7_75t_R 14.480 86.441
cell eco_cell_52 AO32x1_ASAP7_75t_R 16.228 87.505
cell eco_cell_53 INVx1_ASAP7_75t_L 67.119 50.280
cell eco_cell_54 AO32x1_ASAP7_75t_R 14.320 87.090
cell eco_cell_55 AO32x1_ASAP7_75t_R 14.837 86.972
cell eco_cell_56 AO32x1_ASAP7_75t_R 15.815 87.517
cell eco_cell_57 INVx1_ASAP7_75t_L 66.903 51.360
cell eco_cell_58 AO32x1_ASAP7_75t_R 15.792 88.196
cell eco_cell_59 AO32x1_ASAP7_75t_R 15.589 88.443
cell eco_cell_6 INVx1_ASAP7_75t_L 66.150 59.472
cell eco_cell_60 AO32x1_ASAP7_75t_R 15.313 86.571
cell eco_cell_61 AO32x1_ASAP7_75t_R 15.644 87.159
cell eco_cell_62 AO32x1_ASAP7_75t_R 16.154 87.162
cell eco_cell_63 INVx1_ASAP7_75t_L 67.973 50.847
cell eco_cell_64 AO32x1_ASAP7_75t_R 15.350 87.201
cell eco_cell_65 INVx1_ASAP7_75t_L 68.486 50.982
cell eco_cell_66 INVx1_ASAP7_75t_L 69.609 54.776
cell eco_cell_67 INVx1_ASAP7_75t_L 23.366 88.506
cell eco_cell_68 INVx1_ASAP7_75t_L 22.756 82.744
cell eco_cell_69 INVx1_ASAP7_75t_L 22.867 82.670
cell eco_cell_7 AO32x1_ASAP7_75t_R 65.761 56.325
cell eco_cell_70 INVx1_ASAP7_75t_L 12.664 82.525
cell eco_cell_71 INVx1_ASAP7_75t_L 13.266 88.265
cell eco_cell_72 INVx1_ASAP7_75t_L 12.491 82.834
cell eco_cell_73 INVx1_ASAP7_75t_L 22.340 82.990
cell eco_cell_74 INVx1_ASAP7_75t_L 22.522 83.003
cell eco_cell_75 INVx1_ASAP7_75t_L 14.558 88.626
cell eco_cell_76 INVx1_ASAP7_75t_L 21.547 90.195
cell eco_cell_77 INVx1_ASAP7_75t_L 13.408 89.999
cell eco_cell_78 INVx1_ASAP7_75t_L 13.878 90.086
cell eco_cell_79 INVx1_ASAP7_75t_L 14.132 82.706
cell eco_cell_8 INVx1_ASAP7_75t_L 65.411 54.757
cell eco_cell_80 INVx1_ASAP7_75t_L 20.787 88.554
cell eco_cell_81 INVx1_ASAP7_75t_L 14.414 82.832
cell eco_cell_82 INVx1_ASAP7_75t_L 23.949 88.568
cell eco_cell_83 INVx1_ASAP7_75t_L 16.662 93.929
cell eco_cell_9 OA331x1_ASAP7_75t_R 65.812 56.100
connect eco_cell_0 A1 _00566_
connect eco_cell_0 A2 eco_net_37
connect eco_cell_0 B1 _00529_
connect eco_cell_0 B2 _10890_
connect eco_cell_0 C eco_net_38
connect eco_cell_0 Y eco_net_39
connect eco_cell_1 A _00525_
connect eco_cell_1 Y eco_net_37
connect eco_cell_10 A1 _00571_
connect eco_cell_10 A2 eco_net_53
connect eco_cell_10 B1 _00572_
connect eco_cell_10 B2 eco_net_50
connect eco_cell_10 C eco_net_49
connect eco_cell_10 Y eco_net_54
connect eco_cell_11 A1 eco_net_52
connect eco_cell_11 A2 eco_net_54
connect eco_cell_11 A3 eco_net_54
connect eco_cell_11 B1 eco_net_52
connect eco_cell_11 B2 eco_net_55
connect eco_cell_11 B3 eco_net_46
connect eco_cell_11 C1 eco_net_56
connect eco_cell_11 C2 _00575_
connect eco_cell_11 Y eco_net_18
connect eco_cell_12 A1 _00678_
connect eco_cell_12 A2 eco_net_57
connect eco_cell_12 B1 _00687_
connect eco_cell_12 B2 eco_net_58
connect eco_cell_12 C eco_net_38
connect eco_cell_12 Y eco_net_59
connect eco_cell_13 A _00526_
connect eco_cell_13 Y eco_net_43
connect eco_cell_14 A1 eco_net_60
connect eco_cell_14 A2 _00680_
connect eco_cell_14 A3 _00680_
connect eco_cell_14 B1 _00679_
connect eco_cell_14 B2 eco_net_61
connect eco_cell_14 Y eco_net_62
connect eco_cell_15 A1 _10969_
connect eco_cell_15 A2 _00645_
connect eco_cell_15 B1 _10971_
connect eco_cell_15 B2 _00644_
connect eco_cell_15 Y eco_net_63
connect eco_cell_16 A _00527_
connect eco_cell_16 Y eco_net_44
connect eco_cell_17 A eco_net_63
connect eco_cell_17 B eco_net_62
connect eco_cell_17 C eco_net_59
connect eco_cell_17 Y eco_net_64
connect eco_cell_18 A1 eco_net_65
connect eco_cell_18 A2 _00681_
connect eco_cell_18 A3 _00681_
connect eco_cell_18 B1 _00682_
connect eco_cell_18 B2 eco_net_66
connect eco_cell_18 Y eco_net_67
connect eco_cell_19 A _00532_
connect eco_cell_19 Y eco_net_47
connect eco_cell_2 A1 eco_net_40
connect eco_cell_2 A2 _00569_
connect eco_cell_2 A3 _00569_
connect eco_cell_2 B1 _00570_
connect eco_cell_2 B2 eco_net_41
connect eco_cell_2 Y eco_net_42
connect eco_cell_20 A1 _10974_
connect eco_cell_20 A2 _00642_
connect eco_cell_20 B1 _10972_
connect eco_cell_20 B2 _00643_
connect eco_cell_20 Y eco_net_68
connect eco_cell_21 A _00533_
connect eco_cell_21 Y eco_net_48
connect eco_cell_22 A eco_net_69
connect eco_cell_22 B eco_net_70
connect eco_cell_22 Y eco_net_71
connect eco_cell_23 A eco_net_71
connect eco_cell_23 B eco_net_68
connect eco_cell_23 C eco_net_67
connect eco_cell_23 Y eco_net_72
connect eco_cell_24 A _00531_
connect eco_cell_24 Y eco_net_50
connect eco_cell_25 A eco_net_72
connect eco_cell_25 B eco_net_64
connect eco_cell_25 C _10976_
connect eco_cell_25 D _10970_
connect eco_cell_25 E _10973_
connect eco_cell_25 Y eco_net_73
connect eco_cell_26 A1 eco_net_73
connect eco_cell_26 A2 eco_net_58
connect eco_cell_26 A3 _00687_
connect eco_cell_26 B1 eco_net_73
connect eco_cell_26 B2 eco_net_74
connect eco_cell_26 Y eco_net_19
connect eco_cell_27 A _10885_
connect eco_cell_27 Y eco_net_51
connect eco_cell_28 A1 _10451_
connect eco_cell_28 A2 spare_1_3_19_scan
connect eco_cell_28 B1 _10453_
connect eco_cell_28 B2 spare_1_2_18_scan
connect eco_cell_28 C1 _10452_
connect eco_cell_28 C2 spare_1_2_21_scan
connect eco_cell_28 Y eco_net_75
connect eco_cell_29 A1 spare_0_2_21_scan
connect eco_cell_29 A2 _10465_
connect eco_cell_29 B1 spare_0_3_20_scan
connect eco_cell_29 B2 _10461_
connect eco_cell_29 C1 _10462_
connect eco_cell_29 C2 spare_0_2_18_scan
connect eco_cell_29 Y eco_net_76
connect eco_cell_3 A _00529_
connect eco_cell_3 Y eco_net_41
connect eco_cell_30 A _00530_
connect eco_cell_30 Y eco_net_53
connect eco_cell_31 A1 _10457_
connect eco_cell_31 A2 spare_1_2_19_scan
connect eco_cell_31 B1 _10458_
connect eco_cell_31 B2 spare_1_2_20_scan
connect eco_cell_31 C1 _10456_
connect eco_cell_31 C2 spare_0_3_21_scan
connect eco_cell_31 Y eco_net_77
connect eco_cell_32 A _10899_
connect eco_cell_32 Y eco_net_55
connect eco_cell_33 A1 _10444_
connect eco_cell_33 A2 spare_1_3_20_scan
connect eco_cell_33 A3 spare_1_3_20_scan
connect eco_cell_33 B1 spare_0_3_18_scan
connect eco_cell_33 B2 _10448_
connect eco_cell_33 B3 _10448_
connect eco_cell_33 C1 spare_0_3_19_scan
connect eco_cell_33 C2 _10447_
connect eco_cell_33 Y eco_net_78
connect eco_cell_34 A _00534_
connect eco_cell_34 Y eco_net_56
connect eco_cell_35 A1 spare_0_2_19_scan
connect eco_cell_35 A2 _10466_
connect eco_cell_35 B1 spare_1_3_21_scan
connect eco_cell_35 B2 _10463_
connect eco_cell_35 C1 _10467_
connect eco_cell_35 C2 spare_0_2_20_scan
connect eco_cell_35 Y eco_net_79
connect eco_cell_36 A eco_net_79
connect eco_cell_36 B eco_net_78
connect eco_cell_36 C eco_net_77
connect eco_cell_36 D eco_net_76
connect eco_cell_36 Y eco_net_80
connect eco_cell_37 A1 _10441_
connect eco_cell_37 A2 spare_1_3_18_scan
connect eco_cell_37 B eco_net_80
connect eco_cell_37 C eco_net_75
connect eco_cell_37 Y eco_net_81
connect eco_cell_38 A _00637_
connect eco_cell_38 Y eco_net_57
connect eco_cell_39 A eco_net_81
connect eco_cell_39 Y eco_net_82
connect eco_cell_4 A1 _00567_
connect eco_cell_4 A2 eco_net_43
connect eco_cell_4 A3 eco_net_43
connect eco_cell_4 B1 _00568_
connect eco_cell_4 B2 eco_net_44
connect eco_cell_4 Y eco_net_45
connect eco_cell_40 A1 eco_net_38
connect eco_cell_40 A2 _00775_
connect eco_cell_40 A3 _00775_
connect eco_cell_40 B1 eco_net_82
connect eco_cell_40 B2 net1453
connect eco_cell_40 B3 _11981_
connect eco_cell_40 C1 eco_net_38
connect eco_cell_40 C2 _12858_
connect eco_cell_40 Y eco_net_20
connect eco_cell_41 A _00646_
connect eco_cell_41 Y eco_net_58
connect eco_cell_42 A1 _16483_
connect eco_cell_42 A2 _09047_
connect eco_cell_42 B _09049_
connect eco_cell_42 Y eco_net_83
connect eco_cell_43 A _00639_
connect eco_cell_43 Y eco_net_60
connect eco_cell_44 A1 _16483_
connect eco_cell_44 A2 eco_net_84
connect eco_cell_44 B eco_net_83
connect eco_cell_44 Y eco_net_85
connect eco_cell_45 A1 _10678_
connect eco_cell_45 A2 eco_net_85
connect eco_cell_45 A3 eco_net_85
connect eco_cell_45 B1 eco_net_86
connect eco_cell_45 B2 _29175_
connect eco_cell_45 Y eco_net_21
connect eco_cell_46 A1 _10656_
connect eco_cell_46 A2 eco_net_85
connect eco_cell_46 A3 eco_net_85
connect eco_cell_46 B1 eco_net_87
connect eco_cell_46 B2 _10657_
connect eco_cell_46 Y eco_net_22
connect eco_cell_47 A _00638_
connect eco_cell_47 Y eco_net_61
connect eco_cell_48 A1 _10661_
connect eco_cell_48 A2 eco_net_85
connect eco_cell_48 A3 eco_net_85
connect eco_cell_48 B1 eco_net_88
connect eco_cell_48 B2 _10662_
connect eco_cell_48 Y eco_net_23
connect eco_cell_49 A1 eco_net_85
connect eco_cell_49 A2 _10665_
connect eco_cell_49 A3 _10665_
connect eco_cell_49 B1 eco_net_89
connect eco_cell_49 B2 _29105_
connect eco_cell_49 Y eco_net_24
connect eco_cell_5 A eco_net_45
connect eco_cell_5 B eco_net_42
connect eco_cell_5 C eco_net_39
connect eco_cell_5 Y eco_net_46
connect eco_cell_50 A1 eco_net_85
connect eco_cell_50 A2 _10668_
connect eco_cell_50 A3 _10668_
connect eco_cell_50 B1 eco_net_90
connect eco_cell_50 B2 _29122_
connect eco_cell_50 Y eco_net_25
connect eco_cell_51 A1 eco_net_85
connect eco_cell_51 A2 _10672_
connect eco_cell_51 A3 _10672_
connect eco_cell_51 B1 eco_net_91
connect eco_cell_51 B2 _10671_
connect eco_cell_51 Y eco_net_26
connect eco_cell_52 A1 _10675_
connect eco_cell_52 A2 eco_net_85
connect eco_cell_52 A3 eco_net_85
connect eco_cell_52 B1 _10676_
connect eco_cell_52 B2 eco_net_92
connect eco_cell_52 Y eco_net_27
connect eco_cell_53 A _00640_
connect eco_cell_53 Y eco_net_65
connect eco_cell_54 A1 _10626_
connect eco_cell_54 A2 eco_net_85
connect eco_cell_54 A3 eco_net_85
connect eco_cell_54 B1 eco_net_93
connect eco_cell_54 B2 _28905_
connect eco_cell_54 Y eco_net_28
connect eco_cell_55 A1 _10630_
connect eco_cell_55 A2 eco_net_85
connect eco_cell_55 A3 eco_net_85
connect eco_cell_55 B1 eco_net_94
connect eco_cell_55 B2 _28928_
connect eco_cell_55 Y eco_net_29
connect eco_cell_56 A1 _10634_
connect eco_cell_56 A2 eco_net_85
connect eco_cell_56 A3 eco_net_85
connect eco_cell_56 B1 eco_net_95
connect eco_cell_56 B2 _28946_
connect eco_cell_56 Y eco_net_30
connect eco_cell_57 A _00641_
connect eco_cell_57 Y eco_net_66
connect eco_cell_58 A1 _10637_
connect eco_cell_58 A2 eco_net_85
connect eco_cell_58 A3 eco_net_85
connect eco_cell_58 B1 eco_net_96
connect eco_cell_58 B2 _28964_
connect eco_cell_58 Y eco_net_31
connect eco_cell_59 A1 eco_net_85
connect eco_cell_59 A2 _10640_
connect eco_cell_59 A3 _10640_
connect eco_cell_59 B1 eco_net_97
connect eco_cell_59 B2 _28982_
connect eco_cell_59 Y eco_net_32
connect eco_cell_6 A spare_3_1_21_scan
connect eco_cell_6 Y eco_net_38
connect eco_cell_60 A1 eco_net_85
connect eco_cell_60 A2 _10643_
connect eco_cell_60 A3 _10643_
connect eco_cell_60 B1 eco_net_98
connect eco_cell_60 B2 _29000_
connect eco_cell_60 Y eco_net_33
connect eco_cell_61 A1 eco_net_85
connect eco_cell_61 A2 _10649_
connect eco_cell_61 A3 _10649_
connect eco_cell_61 B1 eco_net_99
connect eco_cell_61 B2 _29018_
connect eco_cell_61 Y eco_net_34
connect eco_cell_62 A1 _10651_
connect eco_cell_62 A2 eco_net_85
connect eco_cell_62 A3 eco_net_85
connect eco_cell_62 B1 eco_net_100
connect eco_cell_62 B2 _29036_
connect eco_cell_62 Y eco_net_35
connect eco_cell_63 A _10982_
connect eco_cell_63 Y eco_net_69
connect eco_cell_64 A1 _10653_
connect eco_cell_64 A2 eco_net_85
connect eco_cell_64 A3 eco_net_85
connect eco_cell_64 B1 eco_net_101
connect eco_cell_64 B2 _10654_
connect eco_cell_64 Y eco_net_36
connect eco_cell_65 A _10979_
connect eco_cell_65 Y eco_net_70
connect eco_cell_66 A _10986_
connect eco_cell_66 Y eco_net_74
connect eco_cell_67 A spare_1_3_19_scan
connect eco_cell_67 Y eco_net_96
connect eco_cell_68 A spare_1_2_18_scan
connect eco_cell_68 Y eco_net_98
connect eco_cell_69 A spare_1_2_21_scan
connect eco_cell_69 Y eco_net_99
connect eco_cell_7 A1 _00573_
connect eco_cell_7 A2 eco_net_47
connect eco_cell_7 A3 eco_net_47
connect eco_cell_7 B1 eco_net_48
connect eco_cell_7 B2 _00574_
connect eco_cell_7 Y eco_net_49
connect eco_cell_70 A spare_0_2_21_scan
connect eco_cell_70 Y eco_net_94
connect eco_cell_71 A spare_0_3_20_scan
connect eco_cell_71 Y eco_net_86
connect eco_cell_72 A spare_0_2_18_scan
connect eco_cell_72 Y eco_net_93
connect eco_cell_73 A spare_1_2_19_scan
connect eco_cell_73 Y eco_net_100
connect eco_cell_74 A spare_1_2_20_scan
connect eco_cell_74 Y eco_net_101
connect eco_cell_75 A spare_0_3_21_scan
connect eco_cell_75 Y eco_net_89
connect eco_cell_76 A spare_1_3_20_scan
connect eco_cell_76 Y eco_net_97
connect eco_cell_77 A spare_0_3_18_scan
connect eco_cell_77 Y eco_net_88
connect eco_cell_78 A spare_0_3_19_scan
connect eco_cell_78 Y eco_net_87
connect eco_cell_79 A spare_0_2_19_scan
connect eco_cell_79 Y eco_net_91
connect eco_cell_8 A _00528_
connect eco_cell_8 Y eco_net_40
connect eco_cell_80 A spare_1_3_21_scan
connect eco_cell_80 Y eco_net_95
connect eco_cell_81 A spare_0_2_20_scan
connect eco_cell_81 Y eco_net_90
connect eco_cell_82 A spare_1_3_18_scan
connect eco_cell_82 Y eco_net_92
connect eco_cell_83 A _09047_
connect eco_cell_83 Y eco_net_84
connect eco_cell_9 A1 eco_net_49
connect eco_cell_9 A2 eco_net_47
connect eco_cell_9 A3 _00573_
connect eco_cell_9 B1 eco_net_49
connect eco_cell_9 B2 eco_net_50
connect eco_cell_9 B3 _00572_
connect eco_cell_9 C1 eco_net_51
connect eco_cell_9 Y eco_net_52
connect spare_0_2_18 D eco_net_28
connect spare_0_2_19 D eco_net_26
connect spare_0_2_20 D eco_net_25
connect spare_0_2_21 D eco_net_29
connect spare_0_3_18 D eco_net_23
connect spare_0_3_19 D eco_net_22
connect spare_0_3_20 D eco_net_21
connect spare_0_3_21 D eco_net_24
connect spare_1_2_18 D eco_net_33
connect spare_1_2_19 D eco_net_35
connect spare_1_2_20 D eco_net_36
connect spare_1_2_21 D eco_net_34
connect spare_1_3_18 D eco_net_27
connect spare_1_3_19 D eco_net_31
connect spare_1_3_20 D eco_net_32
connect spare_1_3_21 D eco_net_30
connect spare_3_1_21 D eco_net_20
connect _32533_ A1 eco_net_18
connect _32536_ B2 eco_net_18
connect _32618_ A1 eco_net_19
connect _32621_ B2 eco_net_19
