# a die of 7 mm2 with four partitions takes the sign-off tools several times their usual time
patience = 3

[files]
synth = "build/kdbf/1_synth.v"
def = "build/kdbf/6_final.def"
gds = "build/kdbf/6_final.gds"

# the partition: the abstract as the top's layout read it, and the partition's own layout
[[macro]]
name = "kdbf_part"
lef = "build/kdbf/part/kdbf_part.lef"
gds = "build/kdbf_part/6_final.gds"
lib = { slow = "build/kdbf/part/kdbf_part_slow.lib", typical = "build/kdbf/part/kdbf_part_typ.lib", fast = "build/kdbf/part/kdbf_part_fast.lib" }
report = "build/signoff/kdbf_part-$grade/report.json"

# the flow's technology LEF is the kit's own, whose via rules the layout names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
