#!/usr/bin/env python3
"""SLVT cells of a routed DEF grouped by kind and by the registers, macros and ports that their
fan-out reaches and their fan-in starts from."""
import argparse, collections, re, sys

sys.setrecursionlimit(100000)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "H", "L", "SN", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def vt(cell):
    for suffix, name in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return "macro" if cell.startswith("fakeram") else "other"


def read_def(path):
    text = open(path).read()
    comps = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    cells = {n.replace("\\", ""): c for n, c in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", comps, re.M)
             if not PHYSICAL.match(c)}
    nets_text = text.split("\nNETS", 1)[1].split("END NETS")[0]
    nets = {}
    for block in nets_text.split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        nets[head.group(1).replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in pins]
    return cells, nets


def kind(name, cell):
    if name.startswith(("sram_clkhead", "sram_clktail")):
        return "SRAM clock branch"
    if name.startswith(("clkbuf", "clkinv", "clkload")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("input", "output")):
        return "port buffer"
    if name.startswith(("rebuffer", "split", "load_slew", "remap", "wire", "max_length", "max_cap")):
        return "repair buffer/remap"
    if SEQUENTIAL.match(cell):
        return "register"
    return "synthesized logic"


def module(inst, levels):
    parts = re.split(r"\.(?![^\[]*\])", inst)
    if levels < 0:
        return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*$", "", inst))
    hier = [p for p in parts[:-1]]
    hier = [re.sub(r"\[\d+\]", "[*]", p) for p in hier]
    return ".".join(hier[:levels]) if hier else "top"


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("def_file")
    ap.add_argument("--levels", type=int, default=2)
    ap.add_argument("--only", help="file of instance names to count instead of all SLVT cells")
    ap.add_argument("--vt", default="SLVT")
    ap.add_argument("--dump")
    ap.add_argument("--pins", action="store_true")
    args = ap.parse_args()
    cells, nets = read_def(args.def_file)

    drives, loads = {}, collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin.split("[")[0] in OUTPUTS:
                drives[(inst, pin)] = net
    out_nets = collections.defaultdict(list)
    in_nets = collections.defaultdict(list)
    net_sinks = collections.defaultdict(list)
    net_source = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if (inst, pin) in drives:
                out_nets[inst].append(net)
                net_source[net] = (inst, pin)
            else:
                in_nets[inst].append((net, pin))
                net_sinks[net].append((inst, pin))
        ports = [p for i, p in pins if i == "PIN"]
        for p in ports:
            if net not in net_source:
                net_source[net] = ("PIN", p)
            net_sinks[net].append(("PIN", p))

    def is_seq(inst):
        c = cells.get(inst, "")
        return bool(SEQUENTIAL.match(c)) or c.startswith("fakeram")

    # Clock network: from the clock ports through buffers and inverters
    clock = set()
    stack = [n for n, s in net_source.items() if s[0] == "PIN" and s[1] in ("core_clk", "axi_clk")]
    seen = set(stack)
    while stack:
        net = stack.pop()
        for inst, pin in net_sinks[net]:
            if inst == "PIN" or is_seq(inst):
                continue
            clock.add(inst)
            for n in out_nets[inst]:
                if n not in seen:
                    seen.add(n); stack.append(n)

    fwd_memo, bwd_memo = {}, {}

    def ends_of_net(net):
        if net in fwd_memo:
            return fwd_memo[net]
        fwd_memo[net] = frozenset()
        result = set()
        for inst, pin in net_sinks[net]:
            if inst == "PIN":
                result.add("port " + re.sub(r"\[\d+\]", "", pin))
            elif is_seq(inst):
                if pin in ("CLK", "clk"):
                    continue
                tag = "SRAM " if cells[inst].startswith("fakeram") else ""
                pin_class = "" if not args.pins else (":" + (pin if pin in ("D", "SI", "SE") else ("macro" if tag else "other")))
                result.add(tag + module(inst, args.levels) + pin_class)
            else:
                for n in out_nets[inst]:
                    result |= ends_of_net(n)
        fwd_memo[net] = frozenset(result)
        return fwd_memo[net]

    def starts_of_net(net):
        if net in bwd_memo:
            return bwd_memo[net]
        bwd_memo[net] = frozenset()
        src = net_source.get(net)
        result = set()
        if src is None:
            pass
        elif src[0] == "PIN":
            result.add("port " + re.sub(r"\[\d+\]", "", src[1]))
        elif is_seq(src[0]):
            tag = "SRAM " if cells[src[0]].startswith("fakeram") else ""
            result.add(tag + module(src[0], args.levels))
        else:
            for n, pin in in_nets[src[0]]:
                result |= starts_of_net(n)
        bwd_memo[net] = frozenset(result)
        return bwd_memo[net]

    wanted = None
    if args.only:
        wanted = set(l.strip() for l in open(args.only) if l.strip())
    chosen = [i for i, c in cells.items() if vt(c) == args.vt and (wanted is None or i in wanted)]

    by_kind = collections.Counter()
    by_end = collections.Counter()
    by_start = collections.Counter()
    by_pair = collections.Counter()
    dump = open(args.dump, "w") if args.dump else None
    for inst in chosen:
        k = "clock network" if inst in clock and kind(inst, cells[inst]) not in ("SRAM clock branch",) else kind(inst, cells[inst])
        by_kind[k] += 1
        if inst in clock or k == "SRAM clock branch":
            ends, starts = {"(clock)"}, {"(clock)"}
        else:
            ends = set()
            for n in out_nets[inst]:
                ends |= ends_of_net(n)
            starts = set()
            for n, pin in in_nets[inst]:
                starts |= starts_of_net(n)
        end = sorted(ends)[0] if len(ends) == 1 else (f"{len(ends)} groups" if ends else "(none)")
        start = sorted(starts)[0] if len(starts) == 1 else (f"{len(starts)} groups" if starts else "(none)")
        if len(ends) > 1 and len(ends) <= 3:
            end = " + ".join(sorted(ends))
        by_end[end] += 1
        by_start[start] += 1
        by_pair[(k, end)] += 1
        if dump:
            dump.write(f"{inst}\t{cells[inst]}\t{k}\t{';'.join(sorted(ends))}\t{';'.join(sorted(starts))}\n")

    print(f"{args.vt} cells counted: {len(chosen)}")
    for title, counter in (("kind", by_kind), ("endpoints reached", by_end), ("start points", by_start)):
        print(f"-- by {title}")
        for key, count in counter.most_common(25):
            print(f"  {count:6d}  {key}")


if __name__ == "__main__":
    main()
