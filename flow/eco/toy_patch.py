#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s{}]+)?\s*\)")
BUS = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
PAIR = 1
SRAMS = [f"u_tiles.u_bank_t0_b{PAIR}.u_macro", f"u_tiles.u_bank_t1_b{PAIR}.u_macro"]
ADDRESS_BITS = 9


def clean(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            self.masters[name] = master
            self.pins[name] = {}
            connections = CONNECTION.findall(pins)
            for pin, bits in BUS.findall(pins):
                bits = [clean(bit) for bit in bits.split(",")]
                connections += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            for pin, net in connections:
                if not net:
                    continue
                net = clean(net)
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def tree(self, net):
        """Every net of the buffer tree that NET belongs to, from its root down."""
        while net in self.drivers and BUFFER.match(self.masters[self.drivers[net]]):
            net = self.pins[self.drivers[net]]["A"]
        nets, pending = [], [net]
        while pending:
            current = pending.pop()
            nets.append(current)
            for inst, pin in self.loads.get(current, []):
                if pin == "A" and BUFFER.match(self.masters[inst]):
                    pending.append(self.pins[inst]["X"])
        return sorted(nets)


def main():
    parser = argparse.ArgumentParser(
        description="Small stand-in for the BIST patch, in the same JSON form, built on the 1.0 netlist.")
    parser.add_argument("--netlist", required=True, help="final netlist of release 1.0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    for sram in SRAMS:
        if sram not in netlist.pins:
            sys.exit(f"{sram} is not in {args.netlist}")
    anchor = f"u_tiles.g_bank[{PAIR}].bank_write$_DFF_PP0_"
    if anchor not in netlist.pins:
        sys.exit(f"{anchor} is not in {args.netlist}")

    cells, new_nets, reconnect, remove, clock_loads = [], set(), [], [], []

    def cell(name, master, role, unit, **pins):
        for net in pins.values():
            if isinstance(net, str) and (net.startswith("u_tiles.u_mbist") or ".bist_" in net):
                new_nets.add(net)
        cells.append({"name": name, "master": master, "pins": pins, "role": role, "unit": unit})

    def register(name, unit, d, q, clock="clk"):
        cell(name, "sg13g2_dfrbpq_1", "register", unit, D=d, Q=q, RESET_B={"class": "c1"})
        if clock == "clk":
            clock_loads.append({"inst": name, "pin": "CLK", "clock": "clk"})
        else:
            cells[-1]["pins"]["CLK"] = clock

    def drive_sram_pin(pin, net):
        for sram in SRAMS:
            tie = netlist.drivers[netlist.pins[sram][pin]]
            if not netlist.masters[tie].startswith("sg13g2_tie"):
                sys.exit(f"{sram}/{pin} is driven by {tie}, not a tie cell")
            reconnect.append({"inst": sram, "pin": pin, "net": net})
            remove.append(tie)

    # SRAM BIST clock on the functional clock
    for tile in (0, 1):
        for bank in range(4):
            sram = f"u_tiles.u_bank_t{tile}_b{bank}.u_macro"
            reconnect.append({"inst": sram, "pin": "A_BIST_CLK", "net": netlist.pins[sram]["A_CLK"]})
            remove.append(netlist.drivers[netlist.pins[sram]["A_BIST_CLK"]])

    # CHANNEL UNIT OF ONE PAIR
    unit = f"u_tiles.u_mbist.g_pair[{PAIR}]"
    p = unit + "."
    control = "u_tiles.u_mbist."
    register(p + "enable_reg", unit, control + "run", p + "enable")
    register(p + "memory_enable_reg", unit, control + "run", p + "memory_enable")
    register(p + "write_enable_reg", unit, control + "write", p + "write_enable")
    cell(p + "read_inv", "sg13g2_inv_1", "logic", unit, A=control + "write", Y=p + "read_next")
    register(p + "read_enable_reg", unit, p + "read_next", p + "read_enable")
    drive_sram_pin("A_BIST_EN", p + "enable")
    drive_sram_pin("A_BIST_MEN", p + "memory_enable")
    drive_sram_pin("A_BIST_WEN", p + "write_enable")
    drive_sram_pin("A_BIST_REN", p + "read_enable")

    # Address count behind its own clock gate
    cell(p + "address_gate", "sg13g2_slgcp_1", "clock_gate", unit,
         GATE=p + "enable", SCE={"class": "c2"}, GCLK=p + "address_clock")
    clock_loads.append({"inst": p + "address_gate", "pin": "CLK", "clock": "clk"})
    cell(p + "address_inv", "sg13g2_inv_1", "logic", unit, A=p + "address_0", Y=p + "address_next_0")
    carry = p + "address_0"
    for bit in range(1, ADDRESS_BITS + 1):
        if bit < ADDRESS_BITS:
            cell(p + f"address_sum_{bit}", "sg13g2_xor2_1", "logic", unit,
                 A=p + f"address_{bit}", B=carry, X=p + f"address_next_{bit}")
        if bit > 1:
            cell(p + f"address_carry_{bit}", "sg13g2_and2_1", "logic", unit,
                 A=p + f"address_{bit - 1}", B=carry, X=p + f"carry_{bit}")
            carry = p + f"carry_{bit}"
    for bit in range(ADDRESS_BITS):
        register(p + f"address_reg_{bit}", unit, p + f"address_next_{bit}", p + f"address_{bit}",
                 clock=p + "address_clock")
        drive_sram_pin(f"A_BIST_ADDR[{bit}]", p + f"address_{bit}")
    register(p + "done_reg", unit, carry, p + "done")
    register(p + "hold_reg_0", unit, p + "done", p + "hold_0")
    register(p + "hold_reg_1", unit, p + "hold_0", p + "hold_1")
    # One more register on a full clock net behind a clock gate of release 1.0
    gated = netlist.pins[anchor]["CLK"]
    register(p + "hold_reg_2", unit, p + "hold_1", p + "hold_2", clock=gated)

    # Pattern and compare
    cell(p + "pattern_inv", "sg13g2_inv_1", "logic", unit, A=p + "pattern", Y=p + "pattern_next")
    register(p + "pattern_reg", unit, p + "pattern_next", p + "pattern")
    drive_sram_pin("A_BIST_DIN[0]", p + "pattern")
    cell(p + "mask_tie", "sg13g2_tielo", "tie", unit, L_LO=p + "mask")
    drive_sram_pin("A_BIST_BM[0]", p + "mask")
    for tile, sram in enumerate(SRAMS):
        dout = netlist.pins[sram]["A_DOUT[0]"]
        cell(p + f"compare_{tile}", "sg13g2_xor2_1", "logic", unit, A=dout, B=p + "pattern", X=p + f"miss_{tile}")
        cell(p + f"fail_or_{tile}", "sg13g2_or2_1", "logic", unit,
             A=p + f"miss_{tile}", B=p + f"fail_{tile}", X=p + f"fail_next_{tile}")
        register(p + f"fail_reg_{tile}", unit, p + f"fail_next_{tile}", p + f"fail_{tile}")

    # CONTROLLER
    unit = "u_tiles.u_mbist"
    c = control
    start = netlist.pins["input75"]["X"]
    register(c + "mode_reg", unit, {"class": "c3"}, c + "mode")
    cell(c + "start_and", "sg13g2_and2_1", "logic", unit, A=start, B=c + "mode", X=c + "start")
    cell(c + "hold_inv", "sg13g2_inv_1", "logic", unit, A=p + "hold_1", Y=c + "not_done")
    cell(c + "run_and", "sg13g2_and2_1", "logic", unit, A=c + "run", B=c + "not_done", X=c + "running")
    cell(c + "run_or", "sg13g2_or2_1", "logic", unit, A=c + "start", B=c + "running", X=c + "run_next")
    register(c + "run_reg", unit, c + "run_next", c + "run")
    cell(c + "write_xor", "sg13g2_xor2_1", "logic", unit, A=c + "write", B=c + "run", X=c + "write_next")
    register(c + "write_reg", unit, c + "write_next", c + "write")
    cell(c + "status_or", "sg13g2_or2_1", "logic", unit, A=p + "fail_0", B=p + "fail_1", X=c + "status_next")
    register(c + "status_reg", unit, c + "status_next", c + "status")
    register(c + "spare_mode_reg", unit, {"class": "c4"}, c + "spare_mode")

    # Functional enables held off while the test runs, by gates at 1.0 points in the bank units
    cell(c + "run_inv", "sg13g2_inv_1", "logic", unit, A=c + "run", Y=c + "functional")
    for sram in SRAMS:
        bank = sram.rsplit(".", 1)[0]
        cell(bank + ".bist_enable_and", "sg13g2_and2_1", "logic", bank,
             A=netlist.pins[sram]["A_MEN"], B=c + "functional", X=bank + ".bist_memory_enable")
        reconnect.append({"inst": sram, "pin": "A_MEN", "net": bank + ".bist_memory_enable"})

    reset_net = netlist.pins[anchor]["RESET_B"]
    scan_net = netlist.pins[anchor]["SCE"]
    patch = {
        "cells": cells,
        "new_nets": sorted(new_nets),
        "reconnect": reconnect,
        "remove": remove,
        "classes": [
            {"id": "c1", "nets": netlist.tree(reset_net), "constant": None},
            {"id": "c2", "nets": netlist.tree(scan_net), "constant": None},
            {"id": "c3", "nets": [], "constant": 1},
            {"id": "c4", "nets": [], "constant": 0},
        ],
        "clock_loads": clock_loads,
        "summary": {"cells": len(cells), "registers": sum(cell["role"] == "register" for cell in cells),
                    "removed": len(remove), "reconnected": len(reconnect), "toy": True},
    }
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    print(f"toy patch: {len(cells)} cells, {len(new_nets)} new nets, {len(reconnect)} pins reconnected, "
          f"{len(remove)} cells removed, {len(clock_loads)} clock loads")


if __name__ == "__main__":
    main()
