#!/usr/bin/env python3
# Output arc probe netlist

import argparse

parser = argparse.ArgumentParser(description="One engine output driving a top register over an RC ladder")
parser.add_argument("pin", help="engine output port, for example desc_free")
parser.add_argument("length", type=float, help="top wire length in um")
parser.add_argument("--segments", type=int, default=20)
parser.add_argument("--out", default=".")
args = parser.parse_args()

# M4 resistance and capacitance of the platform's setRC, in kohm and fF per um
ohms_per_um, farads_per_um = 0.0203083, 0.189434

# Write the top netlist
with open(f"{args.out}/probe.v", "w") as netlist:
    netlist.write(f"""module probe(clk, q);
  input clk;
  output q;
  wire w;
  csum_engine u_engine(.clk(clk), .scan_en(1'b0), .{args.pin}(w));
  DFFHQNx1_ASAP7_75t_R r(.CLK(clk), .D(w), .QN(q));
endmodule
""")

# Write the wire as a ladder of equal segments
total = max(args.length * farads_per_um, 1e-3)
nodes = [f"u_engine:{args.pin}"] + [f"w:{i}" for i in range(1, args.segments)] + ["r:D"]
lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "probe"', '*DATE "0"', '*VENDOR "none"',
         '*PROGRAM "output_arc_net.py"', '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
         '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER [ ]', '*T_UNIT 1 PS', '*C_UNIT 1 FF',
         '*R_UNIT 1 KOHM', '*L_UNIT 1 HENRY', '',
         f'*D_NET w {total:.4f}', '*CONN', f'*I u_engine:{args.pin} O', '*I r:D I', '*CAP']
for index, node in enumerate(nodes):
    share = 0.5 if index in (0, len(nodes) - 1) else 1.0
    lines.append(f"{index + 1} {node} {share * total / args.segments:.5f}")
lines.append("*RES")
resistance = max(args.length * ohms_per_um / args.segments, 1e-4)
for index in range(args.segments):
    lines.append(f"{index + 1} {nodes[index]} {nodes[index + 1]} {resistance:.5f}")
lines.append("*END")
with open(f"{args.out}/probe.spef", "w") as spef:
    spef.write("\n".join(lines) + "\n")
print(f"output_arc_net: {args.pin} over {args.length:g} um, {total:.1f} fF, {args.length * ohms_per_um:.2f} kohm")
