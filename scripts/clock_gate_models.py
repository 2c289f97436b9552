# ----------------------------------------------------------------------------
# clock_gate_models.py : simulation models of the netlist's clock gates
# ----------------------------------------------------------------------------
# The cell models written from Liberty leave the clock gates out, and the tree builder may resize or copy
# them, so every clock gate master that the netlist names gets a latch model here. Arguments: netlist,
# output file.
import re
import sys

netlist_path, output_path = sys.argv[1:3]
masters = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", open(netlist_path).read(), re.M)))
if not masters:
    sys.exit(f"clock_gate_models: no clock gate in {netlist_path}")

with open(output_path, "w") as output:
    for master in masters:
        output.write(f"""module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""")
print(f"clock_gate_models: {len(masters)} masters: {' '.join(masters)}")
