#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 9
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTING = re.compile(r"^sg13g2_inv_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
REPORT_LINE = re.compile(r"^scan: chain (\d+) holds (\d+) flops, scan_in\[(\d+)\] to scan_out\[(\d+)\]", re.M)


def clean(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.masters = {}
        self.loads = {}
        self.drivers = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            self.masters[name] = master
            for pin, net in CONNECTION.findall(pins):
                if not net:
                    continue
                net = clean(net)
                if pin in OUTPUT_PINS:
                    self.drivers[(name, pin)] = net
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in ASSIGN.findall(body):
            self.loads.setdefault(clean(source), []).append(("PORT", clean(target)))

    def scan_flops(self):
        return {name for name, master in self.masters.items() if master.startswith("sg13g2_sdf")}

    def next_stops(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PORT":
                    if pin.startswith("scan_out["):
                        stops.append((inst, pin, inversions))
                    continue
                master = self.masters[inst]
                if pin == "SCD":
                    stops.append((inst, pin, inversions))
                elif pin == "A" and PASS_THROUGH.match(master) and (inst, "X") in self.drivers:
                    pending.append((self.drivers[(inst, "X")], inversions))
                elif pin == "A" and INVERTING.match(master) and (inst, "Y") in self.drivers:
                    pending.append((self.drivers[(inst, "Y")], inversions + 1))
        return stops

    def trace(self, index):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else net
                raise ValueError(f"chain {index}: {where} leads to {len(stops)} scan inputs or outputs")
            inst, pin, count = stops[0]
            inversions += count
            if inst == "PORT":
                if pin != f"scan_out[{index}]":
                    raise ValueError(f"chain {index} ends at {pin}")
                return flops, inversions % 2
            if inst in flops:
                raise ValueError(f"chain {index} loops at {inst}")
            flops.append(inst)
            if (inst, "Q") not in self.drivers:
                raise ValueError(f"chain {index}: {inst} has no Q net")
            net = self.drivers[(inst, "Q")]


def read_report(path):
    lengths = {}
    for chain, count, scan_in, scan_out in REPORT_LINE.findall(Path(path).read_text()):
        if chain != scan_in or chain != scan_out:
            raise ValueError(f"chain {chain} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
        lengths[int(chain)] = int(count)
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and compare them "
                                                 "with the stitcher's report.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="layout log with the stitcher's 'scan:' lines")
    parser.add_argument("--plusargs", required=True, help="file of chain lengths for the shift simulation")
    args = parser.parse_args()

    try:
        reported = read_report(args.report)
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    if sorted(reported) != list(range(CHAINS)):
        print(f"FAIL report: chains {sorted(reported)} reported, expected 0 to {CHAINS - 1}")
        return 1

    failed = False
    stitched = set()
    plusargs = [f"+chains={CHAINS}"]
    for index in range(CHAINS):
        try:
            flops, inverted = netlist.trace(index)
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        stitched.update(flops)
        ok = len(flops) == reported[index]
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} chain {index}: {len(flops)} flops in the netlist, "
              f"{reported[index]} in the report{', inverted' if inverted else ''}")
        plusargs += [f"+length{index}={reported[index]}", f"+invert{index}={inverted}"]

    unstitched = netlist.scan_flops() - stitched
    if unstitched and not failed:
        print(f"FAIL {len(unstitched)} scan flops on no chain, such as {sorted(unstitched)[0]}")
        failed = True

    if failed:
        Path(args.plusargs).unlink(missing_ok=True)
        return 1
    Path(args.plusargs).write_text("\n".join(plusargs) + "\n")
    print(f"PASS {len(stitched)} scan flops on {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
