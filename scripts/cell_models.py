#!/usr/bin/env python3
"""Simulation copies of the kit's ASAP7 cell models for the LVT, RVT and SLVT flavours.

The kit's flops and latches are built from user primitives that Verilator does not run, so the
sequential cells are written here from their port lists; the combinational cells are the kit's.
"""

import argparse
import pathlib
import re

FLAVOURS = ("L", "R", "SL")


def functional(text):
    # The models take their data through the delayed nets of $setuphold, which a simulator without
    # timing checks leaves undriven, so each delayed net follows its pin directly.
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)

    def drive(match):
        names = [name.strip() for name in match.group(1).split(",")]
        assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
        return match.group(0) + "\n" + assigns

    return re.sub(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", drive, text)


SEQUENTIAL = {
    "DFFASRHQN": "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                 "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;\n",
    "DFFHQN": "  always @(posedge CLK) QN <= ~D;\n",
    "DFFHQ": "  always @(posedge CLK) Q <= D;\n",
    "DFFLQN": "  always @(negedge CLK) QN <= ~D;\n",
    "DFFLQ": "  always @(negedge CLK) Q <= D;\n",
    "DHL": "  always @* if (CLK) Q = D;\n",
    "DLL": "  always @* if (!CLK) Q = D;\n",
    "ICG": "  reg enable;\n  always @* if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\n",
    "SDFH": "  always @(posedge CLK) QN <= ~(SE ? SI : D);\n",
    "SDFL": "  always @(negedge CLK) QN <= ~(SE ? SI : D);\n",
}


def sequential(text):
    cells = []
    for name, ports in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)", text, flags=re.M):
        family = re.match(r"[A-Z]+", name).group(0)
        body = SEQUENTIAL.get(family)
        if body is None:
            raise SystemExit(f"FAIL: no model for {name}")
        names = [port.strip() for port in ports.split(",")]
        outputs = {"Q", "QN", "GCLK"}
        declarations = "".join(
            f"  {'output reg' if port in outputs and family != 'ICG' else 'output' if port in outputs else 'input'} {port};\n"
            for port in names)
        cells.append(f"module {name} ({', '.join(names)});\n{declarations}{body}endmodule\n\n")
    return "".join(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("out_dir", type=pathlib.Path)
    args = parser.parse_args()

    args.out_dir.mkdir(parents=True, exist_ok=True)
    sources = sorted(args.model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise SystemExit(f"FAIL: no cell models in {args.model_dir}")
    primitives = {}
    pattern = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b\n?", flags=re.S | re.M)
    for source in sources:
        text = source.read_text()
        text = sequential(text) if "_SEQ_" in source.name else functional(text)
        # User primitives are shared by all flavours, so they go into a file of their own, once.
        for match in pattern.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        cells = pattern.sub("", text)
        for flavour in FLAVOURS:
            body = cells.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            (args.out_dir / source.name.replace("_RVT_", f"_{flavour}VT_")).write_text(body)
    (args.out_dir / "asap7_primitives.v").write_text("".join(primitives.values()))

if __name__ == "__main__":
    main()
