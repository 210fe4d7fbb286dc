include = ["signoff/salmon_part.limits.toml", "signoff/salmon_part_ports.toml"]
design = "designs/salmon_part.json"

[files]
synth = "build/salmon_part/1_synth.v"
odb = "build/salmon_part/6_final.odb"
gds = "build/salmon_part/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into four chains after synthesis"

[[allow]]
what = "unread_input"
names = ["shot_offsets[5]", "shot_offsets[6]", "shot_offsets[7]", "shot_offsets[13]", "shot_offsets[14]", "shot_offsets[15]", "shot_offsets[21]", "shot_offsets[22]", "shot_offsets[23]"]
reason = "f0 to f2 enter only as the tap positions fk - f3 + DL_DEPTH in five bits, which every legal entry (all offsets at most DL_DEPTH - 2 = 22) keeps exact, so their bits 7 to 5 are never read; f3 is read in full because it sets the lag"
