#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants with SymbiYosys, as README.rst describes"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# RTL that each miter reads
RTL = {
    "csr_miter": ["useq_clock_gate.sv", "useq_reset_sync.sv", "useq_sync2.sv", "useq_reset_order.sv",
                  "useq_sram_256x256.sv", "useq_sram_64x256.sv", "useq_csr_axi.sv", "useq_csr_core.sv",
                  "useq_csr.sv", "useq_store.sv"],
    "queue_miter": ["useq_clock_gate.sv", "useq_reset_sync.sv", "useq_reset_order.sv", "useq_csr_axi.sv",
                    "useq_csr_core.sv", "useq_csr.sv", "useq_decq.sv"],
    "nxt_state_miter": ["useq_clock_gate.sv", "useq_reset_sync.sv", "useq_reset_order.sv",
                        "useq_patch_check.sv", "useq_nxt.sv"],
}

# number: (miter, {source: (mutated file, [(text, replacement)])}, defines,
#          registers that start free)
MUTANTS = {
    12: ("csr_miter", {
            "useq_sync2.sv": ("useq_sync2_stuck.sv", [
                ("module useq_sync2 (", "module useq_sync2_stuck ("),
                ("scan_mode ? data_in : second_stage;", "scan_mode ? data_in : 1'b0;")])},
         {"MUTANT_SYNC2": "useq_sync2_stuck", "MUTANT_CSR": "useq_csr"}, ()),
    100: ("csr_miter", {
            "useq_csr_core.sv": ("useq_csr_core_taken.sv", [
                ("module useq_csr_core #(", "module useq_csr_core_taken #("),
                ("drop_q <= axi_reset_in_core | (drop_q & ~take);",
                 "drop_q <= axi_reset_in_core | (drop_q & take);")]),
            "useq_csr.sv": ("useq_csr_taken.sv", [
                ("module useq_csr #(", "module useq_csr_taken #("),
                ("useq_csr_core #(", "useq_csr_core_taken #(")])},
         {"MUTANT_SYNC2": "useq_sync2", "MUTANT_CSR": "useq_csr_taken"}, ()),
    29: ("nxt_state_miter", {
            "useq_nxt.sv": ("useq_nxt_cleared.sv", [
                ("module useq_nxt #(", "module useq_nxt_cleared #("),
                ("      fetch_first_q <= select_entry | (select_sequential & fetch_pending_q & fetch_first_q);\n"
                 "    end\n",
                 "      fetch_first_q <= select_entry | (select_sequential & fetch_pending_q & fetch_first_q);\n"
                 "    end else begin\n"
                 "      fetch_address_q[4] <= 1'b0;\n"
                 "    end\n")])},
         {"MUTANT_NXT": "useq_nxt_cleared"}, ()),
    105: ("queue_miter", {
            "useq_decq.sv": ("useq_decq_unreset.sv", [
                ("module useq_decq (", "module useq_decq_unreset ("),
                ("      dec_ready_q <= 1'b0;\n",
                 "      dec_ready_q <= run & (count_q + {3'd0, input_valid_q} + {3'd0, dec_ready_q} < 4'd8);\n")])},
         {"MUTANT_DECQ": "useq_decq_unreset"}, ("u_gold.dec_ready_q", "u_mutant.dec_ready_q")),
}


# Miters whose RTL is read by the SystemVerilog reader, with the modules they instantiate
SLANG_TOPS = {"nxt_state_miter": ["useq_nxt", "useq_nxt_cleared", "useq_reset_sync",
                                   "useq_reset_order"]}

# Miters that compare every register, with a proof by k-induction (depth in global steps)
STATE_MITERS = {"nxt_state_miter": ("useq_nxt", 8)}


def mutate(source, target, edits):
    text = source.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{source.name}: the mutant's edit no longer applies: {old.strip()!r}")
        text = text.replace(old, new)
    target.write_text(text)


def sby_file(miter, files, defines, free_registers, engine):
    define_options = " ".join(f"-D{name}={value}" for name, value in defines.items())
    harness = [name for name in files if name in ("formal_support.sv", f"{miter}.sv")]
    if miter in SLANG_TOPS:
        # The next-address unit needs the SystemVerilog reader, which elaborates the
        # design's 48 patch slots here, and the harness then uses the modules as they are.
        rtl = " ".join(name for name in files if name not in harness)
        tops = " ".join(f"--top {top}" for top in SLANG_TOPS[miter])
        reads = f"read_slang -G PATCH_SLOTS=48 {tops} {rtl}\n"
        if miter in STATE_MITERS:
            reads += f"expose -dff {' '.join(SLANG_TOPS[miter][:2])}\n"
        files_read = harness
    else:
        reads = ""
        files_read = files
    reads += "\n".join(f"read_verilog -sv -formal {define_options} {name}" for name in files_read)
    # Both sides start from zeros, so that registers without a reset start alike. A mutated
    # register that has lost its reset starts from any value, and so does its original, which
    # the miter assumes equal to it in the first step.
    release = "".join(f"setattr -unset init w:{name.replace('.', '?')} %a\n" for name in free_registers)
    depth = 48
    if miter in STATE_MITERS:
        engine = "smtbmc yices"
        depth = STATE_MITERS[miter][1]
    return f"""[options]
mode prove
depth {depth}
multiclock on

[engines]
{engine}

[script]
{reads}
prep -top {miter}
flatten
techmap
opt -fast
setundef -zero -init
{release}opt_clean

[files]
""" + "\n".join(files) + "\n"


def state_miter(work, miter, files, mutant_module):
    """Writes a miter that compares every register of the two sides."""
    module, _ = STATE_MITERS[miter]
    rtl = " ".join(name for name in files if name != "formal_support.sv")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang -G PATCH_SLOTS=48 --top {module} {rtl}; expose -dff {module}; "
                    f"write_json ports.json"], cwd=work, check=True)
    ports = json.loads((work / "ports.json").read_text())["modules"][module]["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = {name: len(port["bits"]) for name, port in ports.items() if port["direction"] == "output"}

    # Registers and outputs that may differ, and when they must agree. Everything else must
    # be equal in every step.
    relaxed = {
        "fetch_address": "gold.fetch_valid",
        "fetch_address_q": "gold.flow_active_q || gold.fetch_pending_q || gold.fetch_valid_q",
        "read_address_q": "gold.read_token_q",
        "window_address": "gold.window_token",
        "window_address_q": "gold.window_token_q",
        "window_next_line": "gold.window_token",
        "window_next_line_q": "gold.window_token_q",
    }

    def escaped(name):
        return name if name.isidentifier() else f"\\{name} "

    lines = [f"module {miter} ("]
    lines += [f"  input logic [{len(ports[name]['bits']) - 1}:0] {escaped(name)}," for name in inputs
              if name not in ("clock", "reset", "scan_en")]
    # The AXI half is not here, so the link that orders the core reset is free.
    lines += ["  input logic core_rst_n,", "  input logic link", ");", "",
              "  logic core_clk = 1'b0;", "",
              "  always @($global_clock) begin", "    core_clk <= !core_clk;", "  end", "",
              "  useq_reset_rule u_core_rule (.reset_n(core_rst_n));", "",
              "  logic core_reset_sync;", "  logic core_reset;", "",
              "  useq_reset_sync u_core_reset (",
              "    .clock (core_clk), .reset_n (core_rst_n), .scan_mode (1'b0), .reset (core_reset_sync)",
              "  );", "",
              "  useq_reset_order u_core_order (",
              "    .clock (core_clk), .reset_request (core_reset_sync), .scan_mode (1'b0), .link,",
              "    .close_link (), .reset (core_reset)",
              "  );", ""]
    for side, name in (("gold", module), ("mutant", mutant_module)):
        lines += [f"  logic [{width - 1}:0] {escaped(side + '.' + port)};" for port, width in outputs.items()]
        connections = [".clock (core_clk)", ".reset (core_reset)", ".scan_en (1'b0)"]
        connections += [f".{escaped(port)}({escaped(port)})" for port in inputs
                        if port not in ("clock", "reset", "scan_en")]
        connections += [f".{escaped(port)}({escaped(side + '.' + port)})" for port in outputs]
        lines += [f"  {name} u_{side} (", "    " + ",\n    ".join(connections), "  );", ""]
    lines += ["  always @* begin"]
    for port in outputs:
        gold, mutant = escaped("gold." + port), escaped("mutant." + port)
        if port in relaxed:
            condition = re.sub(r"gold\.(\w+)", lambda match: escaped(match.group(0)), relaxed[port])
            lines.append(f"    assert (!({condition}) || {gold} == {mutant});")
        else:
            lines.append(f"    assert ({gold} == {mutant});")
    lines += ["    assert (!" + escaped("gold.read_live_q") + " || " + escaped("gold.read_token_q") + ");",
              "    assert (!" + escaped("gold.window_live_q") + " || " + escaped("gold.window_token_q") + ");",
              "  end", "", "endmodule", ""]
    (work / f"{miter}.sv").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="prove surviving mutants equivalent")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutants-proofs"))
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--reset-steps", type=int, default=16,
                        help="shortest reset pulse in half cycles of core_clk (16 in the specification)")
    parser.add_argument("mutants", nargs="*", type=int, default=sorted(MUTANTS))
    arguments = parser.parse_args()

    if shutil.which("sby") is None or shutil.which("yosys") is None:
        sys.exit("sby or yosys is not on PATH")

    failed = []
    for number in arguments.mutants:
        if number not in MUTANTS:
            sys.exit(f"no proof for mutant {number}")
        miter, edits, defines, free_registers = MUTANTS[number]
        defines = dict(defines, RESET_STEPS=arguments.reset_steps)
        work = pathlib.Path(arguments.out) / f"mutant{number}"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)

        files = []
        for name in RTL[miter]:
            shutil.copy(ROOT / "rtl" / name, work / name)
            files.append(name)
        for source, (target, changes) in edits.items():
            mutate(ROOT / "rtl" / source, work / target, changes)
            files.append(target)
        shutil.copy(ROOT / "tb" / "models" / "asap7_cells.sv", work / "asap7_cells.sv")
        shutil.copy(HERE / "formal_support.sv", work / "formal_support.sv")
        files += ["asap7_cells.sv", "formal_support.sv"]
        if miter in STATE_MITERS:
            state_miter(work, miter, files, defines["MUTANT_NXT"])
        else:
            shutil.copy(HERE / f"{miter}.sv", work / f"{miter}.sv")
        files.append(f"{miter}.sv")

        (work / "proof.sby").write_text(sby_file(miter, files, defines, free_registers,
                                                 arguments.engine))
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        (work / "sby.log").write_text(result.stdout)
        status = (work / "proof" / "status").read_text().split()[0] \
            if (work / "proof" / "status").exists() else "ERROR"
        print(f"mutant {number}: {status}")
        if result.returncode != 0 or status != "PASS":
            failed.append(number)

    if failed:
        print("not proved: " + " ".join(str(number) for number in failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
