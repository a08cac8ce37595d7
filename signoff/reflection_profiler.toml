include = "signoff/reflection_profiler.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/reflection_profiler/1_synth.v"
odb = "build/reflection_profiler/6_final.odb"
gds = "build/reflection_profiler/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# port drivers and loads, from the specification's derivation
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan shift: a quarter of the 10 ns shift period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
