#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

ASPECT = 1.6
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
CHANNEL = 80.0
GAP_TOLERANCE = 1.0
EDGE_BAND = 4.0  # um above the array edge of each R0 SRAM, flow/sram_edge.tcl
CHAIN_BALANCE = 0.10
CLK_CHAINS = 8
SRAM_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = [
    (r"^(tile_|clk$|rst_n$)", "north"),
    (r"^(cmd_|result_)", "east"),
    (r"^(ring_|scan_|test_mode$)", "west"),
]
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PORT_REACH = 110.0  # um from a tile pin to its register: about 100, with a tenth to spare
SPARE_ISLANDS = 40
SPARE_CELLS = 13
FENCE = "mbist_controller"
FENCE_LIFT = 20.0  # um from the top of the SRAM row to the fence's lower edge

# The compact outline: 85% of the full one's die, 1.6:1 within 1.59 to 1.61, and its own
# utilization band at the floorplan, measured as the full one's is
COMPACT_AREA = 2545700.0
COMPACT_ASPECT = (1.59, 1.61)
COMPACT_UTILIZATION = 0.64
TURNED = {"W": "R90", "E": "R270"}  # DEF orientation of the turned SRAMs


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(self._one(r"UNITS DISTANCE MICRONS (\d+)", text))
        die = self._one(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die]
        self.rows = [(int(x) / self.units, int(y) / self.units, int(count))
                     for x, y, count in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY", text, re.M)]
        self.site_width = 0.48
        self.row_height = 3.78
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|COVER|UNPLACED))?"
                r"(?: \( (-?\d+) (-?\d+) \) (\S+))? ;",
                self._section("COMPONENTS", text), re.M):
            location = (int(x) / self.units, int(y) / self.units) if x else (None, None)
            self.components[name.replace("\\", "")] = (master, status, *location, orient)
        self.pins = {}
        for block in self._section("PINS", text).split("\n    - ")[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if layer and place and "+ SPECIAL" not in block:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units,
                                   int(place.group(2)) / self.units)
        self.soft_blockages = [tuple(int(v) / self.units for v in box) for box in re.findall(
            r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
            self._section("BLOCKAGES", text, required=False))]
        self.hard_blockages = [tuple(int(v) / self.units for v in box) for box in re.findall(
            r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
            self._section("BLOCKAGES", text, required=False))]
        self.special_layers = set(re.findall(r"\+ (?:ROUTED|SHAPE \S+|NEW) (\S+) \d+",
                                             self._section("SPECIALNETS", text, required=False)))
        self.regions = {name: tuple(int(v) / self.units for v in box) for name, *box in re.findall(
            r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
            self._section("REGIONS", text, required=False), re.M)}
        self.groups = {}
        for block in self._section("GROUPS", text, required=False).split("\n    - ")[1:]:
            words = block.replace(";", " ").split()
            region = words.index("+") if "+" in words else len(words)
            self.groups[words[0]] = [word.replace("\\", "") for word in words[1:region]]
        self.nets = {}
        for block in self._section("NETS", text).split("\n    - ")[1:]:
            name = block.split()[0]
            self.nets[name] = [(inst.replace("\\", ""), pin)
                               for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]

    @staticmethod
    def _one(pattern, text):
        match = re.search(pattern, text)
        if not match:
            raise ValueError(f"no match for {pattern}")
        return match.groups() if len(match.groups()) > 1 else match.group(1)

    @staticmethod
    def _section(name, text, required=True):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            if required:
                raise ValueError(f"no {name} section")
            return ""
        return match.group(1)

    def core(self):
        x0 = min(x for x, _, _ in self.rows)
        y0 = min(y for _, y, _ in self.rows)
        x1 = max(x + count * self.site_width for x, _, count in self.rows)
        y1 = max(y for _, y, _ in self.rows) + self.row_height
        return x0, y0, x1, y1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for name, value in re.findall(r"^export (\w+)\s*\??=\s*(.*)$", text, re.M):
        settings[name] = value.strip()
    return settings


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, function, *args):
        try:
            ok, detail = function(*args)
        except Exception as error:  # a check that can't run fails
            ok, detail = False, f"could not run: {error}"
        self.result(name, ok, detail)


def check_outline(placed):
    width = placed.die[2] - placed.die[0]
    height = placed.die[3] - placed.die[1]
    ratio = width / height
    return abs(ratio - ASPECT) < 1e-4, f"{width:.3f} x {height:.3f} um, ratio {ratio:.5f}"


def check_compact_outline(placed):
    width = placed.die[2] - placed.die[0]
    height = placed.die[3] - placed.die[1]
    ratio = width / height
    ok = width * height <= COMPACT_AREA and COMPACT_ASPECT[0] <= ratio <= COMPACT_ASPECT[1]
    return ok, (f"{width:.3f} x {height:.3f} um, {width * height:,.0f} um2 (at most {COMPACT_AREA:,.0f}), "
                f"ratio {ratio:.5f}")


def check_utilization(floorplan, sizes, target=UTILIZATION):
    x0, y0, x1, y1 = floorplan.core()
    area = 0.0
    for master, *_ in floorplan.components.values():
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]
    utilization = area / ((x1 - x0) * (y1 - y0))
    ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
    return ok, (f"{100 * utilization:.2f}% of a {x1 - x0:.2f} x {y1 - y0:.2f} um core "
                f"(target {100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")


def sram_pairs(placed, sizes):
    width, height = sizes[SRAM_MASTER]
    srams = {}
    for name, (master, status, x, y, orient) in placed.components.items():
        if master == SRAM_MASTER:
            match = re.search(r"u_bank_t([01])_b([0-3])", name)
            if not match:
                raise ValueError(f"SRAM {name} has no tile and bank in its name")
            srams[(int(match.group(1)), int(match.group(2)))] = (x, y, orient, status)
    if len(srams) != 8:
        raise ValueError(f"{len(srams)} SRAMs found, expected 8")
    return srams, width, height


def check_macros(placed, sizes):
    srams, width, height = sram_pairs(placed, sizes)
    x0, y0, x1, _ = placed.core()
    problems = []
    for bank in range(4):
        bx, by, borient, bstatus = srams[(0, bank)]
        ax, ay, aorient, astatus = srams[(1, bank)]
        if borient != "FS" or aorient != "N":
            problems.append(f"bank {bank} orientations {borient}/{aorient}, expected FS (MX) below, N (R0) above")
        if abs(bx - ax) > 1e-3:
            problems.append(f"bank {bank} tiles not stacked ({bx} and {ax})")
        if abs(by - y0) > 1e-3:
            problems.append(f"bank {bank} tile 0 at y {by}, not on the south core edge {y0}")
        if abs(ay - (by + height) - CHANNEL) > 1e-3:
            problems.append(f"bank {bank} channel {ay - by - height:.3f} um")
        if "FIXED" not in (bstatus, astatus):
            problems.append(f"bank {bank} not FIXED")
    lefts = sorted(srams[(0, bank)][0] for bank in range(4))
    gaps = [lefts[0] - x0] + [lefts[i + 1] - lefts[i] - width for i in range(3)] + [x1 - lefts[3] - width]
    if max(gaps) - min(gaps) > GAP_TOLERANCE:
        problems.append(f"gaps differ by {max(gaps) - min(gaps):.3f} um")
    detail = "; ".join(problems) or (f"4 pairs, MX below R0, {CHANNEL:.0f} um channels, "
                                     f"gaps {', '.join(f'{g:.2f}' for g in gaps)} um")
    return not problems, detail


def footprint(master, orient, sizes):
    width, height = sizes[master]
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def check_columns(placed, sizes):
    srams, width, height = sram_pairs(placed, sizes)
    x0, y0, x1, _ = placed.core()
    problems = []
    channels = []
    gaps = []
    for bank in range(4):
        wx, wy, worient, wstatus = srams[(0, bank)]
        ex, ey, eorient, estatus = srams[(1, bank)]
        if TURNED.get(worient) != "R90" or TURNED.get(eorient) != "R270":
            problems.append(f"bank {bank} orientations {worient}/{eorient}, expected W (R90) west, E (R270) east")
        if abs(wy - y0) > 1e-3 or abs(ey - y0) > 1e-3:
            problems.append(f"bank {bank} not on the south core edge {y0}")
        if "FIXED" not in (wstatus, estatus):
            problems.append(f"bank {bank} not FIXED")
        channels.append(ex - wx - height)
        if bank < 3:
            gaps.append(srams[(0, bank + 1)][0] - ex - height)
    if abs(srams[(0, 0)][0] - x0) > 1e-3 or abs(srams[(1, 3)][0] + height - x1) > 1e-3:
        problems.append("the outer pairs do not stand against the core edges")
    if max(channels) - min(channels) > GAP_TOLERANCE or min(channels) < CHANNEL:
        problems.append(f"channels {', '.join(f'{c:.2f}' for c in channels)} um")
    if max(gaps) - min(gaps) > GAP_TOLERANCE:
        problems.append(f"gaps differ by {max(gaps) - min(gaps):.3f} um")
    detail = "; ".join(problems) or (f"4 pairs turned to face vertical channels of "
                                     f"{', '.join(f'{c:.2f}' for c in channels)} um, gaps "
                                     f"{', '.join(f'{g:.2f}' for g in gaps)} um")
    return not problems, detail


def check_column_keepouts(placed, sizes):
    srams, width, height = sram_pairs(placed, sizes)
    problems = []
    for bank in range(4):
        wx, wy, *_ = srams[(0, bank)]
        ex, *_ = srams[(1, bank)]
        channel = (wx + height, wy, ex, wy + width)
        if not any(all(abs(a - b) < 1e-3 for a, b in zip(box, channel)) for box in placed.soft_blockages):
            problems.append(f"no soft blockage over the channel of bank {bank}")
        if bank < 3:
            nx, *_ = srams[(0, bank + 1)]
            if not any(box[0] <= ex + height + 1e-3 and box[2] >= nx - 1e-3 and box[1] <= wy + 1e-3
                       and box[3] >= wy + width - 1e-3 for box in placed.hard_blockages):
                problems.append(f"no hard blockage over the gap east of bank {bank}")

    # No cell within the band beside an array or pin edge inside the core
    x0, _, x1, _ = placed.core()
    bands = []
    for (tile, bank), (x, y, orient, _) in srams.items():
        for edge in (x, x + height):
            if x0 + 1e-3 < edge < x1 - 1e-3:
                bands.append((edge - EDGE_BAND, y, edge + EDGE_BAND, y + width))
    intruders = []
    for name, (master, _, x, y, orient) in placed.components.items():
        if x is None or master == SRAM_MASTER or master not in sizes:
            continue
        cell_width, cell_height = footprint(master, orient, sizes)
        for left, bottom, right, top in bands:
            if x < right and x + cell_width > left and y < top and y + cell_height > bottom:
                intruders.append(f"{name} at ({x:.2f}, {y:.2f})")
    if intruders:
        problems.append(f"{len(intruders)} cells within {EDGE_BAND} um of an array or pin edge, first {intruders[0]}")
    return not problems, "; ".join(problems) or (
        f"a soft blockage over each of the 4 channels, a hard one in each of the 3 gaps, no cell within "
        f"{EDGE_BAND} um of the {len(bands)} array and pin edges inside the core")


def check_keepouts(placed, sizes):
    srams, width, height = sram_pairs(placed, sizes)
    missing = []
    for bank in range(4):
        bx, by, *_ = srams[(0, bank)]
        ax, ay, *_ = srams[(1, bank)]
        channel = (bx, by + height, bx + width, ay)
        if not any(all(abs(a - b) < 1e-3 for a, b in zip(box, channel)) for box in placed.soft_blockages):
            missing.append(str(bank))
    if missing:
        return False, f"no soft blockage over the channel of bank {', '.join(missing)}"

    # No cell in the band above the array edge of each R0 SRAM
    intruders = []
    for bank in range(4):
        ax, ay, *_ = srams[(1, bank)]
        left, right = ax - EDGE_BAND, ax + width + EDGE_BAND
        bottom, top = ay + height, ay + height + EDGE_BAND
        for name, (master, _, x, y, _) in placed.components.items():
            if x is None or master == SRAM_MASTER or master not in sizes:
                continue
            cell_width, cell_height = sizes[master]
            if x < right and x + cell_width > left and y < top and y + cell_height > bottom:
                intruders.append(f"{name} at ({x:.2f}, {y:.2f})")
    if intruders:
        return False, (f"{len(intruders)} cells within {EDGE_BAND} um of an R0 array edge, "
                       f"first {intruders[0]}")
    return True, (f"a soft blockage covers each of the 4 channels, "
                  f"no cell within {EDGE_BAND} um of an R0 array edge")


def check_pins(placed):
    x0, y0, x1, y1 = placed.die
    problems = []
    for name, (layer, x, y) in placed.pins.items():
        base = name.split("[")[0]
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, base)), None)
        if side is None:
            problems.append(f"{name} has no side")
            continue
        at = {"north": abs(y - y1) < 2, "east": abs(x - x1) < 2, "west": abs(x - x0) < 2}[side]
        if not at:
            problems.append(f"{name} at ({x:.2f}, {y:.2f}), not on the {side} edge")
        if layer not in SIGNAL_LAYERS:
            problems.append(f"{name} on {layer}")
    if "clk" in placed.pins and abs(placed.pins["clk"][1] - (x0 + x1) / 2) > 5:
        problems.append(f"clk at x {placed.pins['clk'][1]:.2f}, not at the centre of the north edge")
    if len(placed.pins) == 0:
        problems.append("no pins")
    shown = problems[:5] + ([f"and {len(problems) - 5} more"] if len(problems) > 5 else [])
    return not problems, "; ".join(shown) or f"{len(placed.pins)} pins on their edges, clk at the north centre"


def trace_chain(placed, start_net, scan_pins, drivers):
    """Flops from a scan input net to the scan output port, through buffers."""
    flops = []
    net = start_net
    for _ in range(100000):
        followers = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in placed.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        followers.append(("PORT", pin))
                    continue
                master = placed.components.get(inst, ("",))[0]
                if pin == "SCD":
                    followers.append((inst, pin))
                elif PASS_THROUGH.match(master) and pin == "A" and (inst, "X") in drivers:
                    pending.append(drivers[(inst, "X")])
                elif PASS_THROUGH.match(master) and pin == "A" and (inst, "Y") in drivers:
                    pending.append(drivers[(inst, "Y")])
        if len(followers) != 1:
            raise ValueError(f"net {net} leads to {len(followers)} scan inputs or outputs")
        inst, pin = followers[0]
        if inst == "PORT":
            return flops, pin
        flops.append(inst)
        if (inst, "Q") not in drivers:
            raise ValueError(f"{inst} has no Q net")
        net = drivers[(inst, "Q")]
    raise ValueError("chain does not end")


def check_chains(placed, settings):
    scan_masters = [pair.split(":")[1] for pair in settings["SCAN_FLOP_MAP"].split()]
    drivers = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            drivers[(inst, pin)] = net
    port_net = {pin: net for net, connections in placed.nets.items()
                for inst, pin in connections if inst == "PIN"}
    chains = []
    for index in range(CLK_CHAINS + 1):
        start = port_net.get(f"scan_in[{index}]")
        if start is None:
            raise ValueError(f"scan_in[{index}] drives nothing")
        flops, end = trace_chain(placed, start, scan_masters, drivers)
        if end != f"scan_out[{index}]":
            raise ValueError(f"chain {index} ends at {end}")
        chains.append(flops)
    problems = []
    clk_lengths = [len(chain) for chain in chains[:CLK_CHAINS]]
    spread = (max(clk_lengths) - min(clk_lengths)) / max(clk_lengths)
    if spread > CHAIN_BALANCE:
        problems.append(f"clk chains differ by {100 * spread:.1f}%")
    stitched = {flop for chain in chains for flop in chain}
    # Flops whose clock a tie cell holds (the spares) stay off the chains
    tied = set()
    for net, connections in placed.nets.items():
        if any(placed.components.get(inst, ("",))[0].startswith("sg13g2_tie") for inst, _ in connections):
            tied.update(inst for inst, pin in connections if pin == "CLK")
    all_flops = {name for name, (master, *_) in placed.components.items()
                 if master in scan_masters and name not in tied}
    if stitched != all_flops:
        problems.append(f"{len(all_flops - stitched)} scan flops on no chain")
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain):
            match = re.match(r"^(.*)\.stage\[0\]", flop)
            if not match:
                continue
            following = chain[position + 1] if position + 1 < len(chain) else "scan_out"
            if not following.startswith(match.group(1) + ".stage[1]"):
                problems.append(f"chain {index}: first stage {flop} feeds {following}")
    detail = (f"{len(chains)} chains of {', '.join(str(len(c)) for c in chains)} flops, "
              f"clk chains within {100 * spread:.1f}%, {len(tied)} flops with a tied clock left out")
    return not problems, "; ".join(problems) or detail


def check_layers(placed, settings, fastroute):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    routing = re.search(r"set_routing_layers -signal (\S+)-(\S+)", Path(fastroute).read_text())
    if not routing or routing.group(2) != "Metal5":
        problems.append("the global router's signal layers do not end at Metal5")
    if "TopMetal2" in placed.special_layers:
        problems.append("supply shapes on TopMetal2")
    return not problems, "; ".join(problems) or "signals up to Metal5, nothing on TopMetal2"


def port_registers(placed, scan_masters, pin, drivers):
    """Flops on a port pin's net, through its port buffer and at most one gate."""
    net = next((n for n, connections in placed.nets.items() if ("PIN", pin) in connections), None)
    if net is None:
        return []
    found = []
    pending = [(net, 0)]
    while pending:
        current, gates = pending.pop()
        for inst, inst_pin in placed.nets.get(current, []):
            if inst == "PIN":
                continue
            master = placed.components.get(inst, ("",))[0]
            if master in scan_masters:
                found.append(inst)
            elif gates < 1:
                for out in ("X", "Y", "Q"):
                    if (inst, out) in drivers and drivers[(inst, out)] != current:
                        step = 0 if master.startswith("sg13g2_buf") else 1
                        pending.append((drivers[(inst, out)], gates + step))
    return found


OUTPUT_PINS = re.compile(r"^(tile_(tready|req_valid|req_tag|req_x|req_y)|cmd_ready|result_(valid|data|last))")
PORT_PINS = re.compile(r"^(tile_|cmd_|result_)")
# result_ready advances the result registers unregistered, through their enable logic, so it has
# no register of its own
DEEP_PINS = {"result_ready"}


def port_driver(placed, scan_masters, pin, drivers):
    """The flop that drives an output pin, through buffers."""
    net = next((n for n, connections in placed.nets.items() if ("PIN", pin) in connections), None)
    for _ in range(8):
        if net is None:
            return []
        source = next(((inst, p) for inst, p in placed.nets[net] if (inst, p) in drivers and p in ("X", "Y", "Q")
                       and inst != "PIN"), None)
        if source is None:
            return []
        master = placed.components.get(source[0], ("",))[0]
        if master in scan_masters:
            return [source[0]]
        if not master.startswith("sg13g2_buf"):
            return []
        net = drivers.get((source[0], "A"))
    return []


def check_ports(placed, settings):
    scan_masters = [pair.split(":")[1] for pair in settings["SCAN_FLOP_MAP"].split()]
    drivers = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            drivers[(inst, pin)] = net
    # A register that serves several pins (tile_req_valid takes tile_req_ready too) is measured to
    # the nearest of them
    nearest = {}
    problems = []
    unread = 0
    for pin, (_, px, py) in placed.pins.items():
        if not PORT_PINS.match(pin):
            continue
        net = next((n for n, connections in placed.nets.items() if ("PIN", pin) in connections), None)
        if net is None or len(placed.nets[net]) == 1:
            unread += 1
            continue
        if pin in DEEP_PINS:
            continue
        if OUTPUT_PINS.match(pin):
            flops = port_driver(placed, scan_masters, pin, drivers)
        else:
            flops = port_registers(placed, scan_masters, pin, drivers)
        if not flops:
            problems.append(f"{pin} has no register")
            continue
        for flop in flops:
            _, _, x, y, _ = placed.components[flop]
            distance = abs(x - px) + abs(y - py)
            if distance < nearest.get(flop, (1e9, ""))[0]:
                nearest[flop] = (distance, pin)
    for flop, (distance, pin) in nearest.items():
        if distance > PORT_REACH:
            problems.append(f"{flop} is {distance:.1f} um from {pin}")
    count = len(nearest)
    worst = max((distance for distance, _ in nearest.values()), default=0.0)
    shown = problems[:5] + ([f"and {len(problems) - 5} more"] if len(problems) > 5 else [])
    return not problems, "; ".join(shown) or (f"{count} registers of the tile, command and result pins, the farthest "
                                             f"{worst:.1f} um from its pin (at most {PORT_REACH:.0f}), "
                                             f"{unread} unread inputs, {' '.join(sorted(DEEP_PINS))} without a "
                                             f"register of its own")


def check_spares(placed):
    islands = {}
    for name, (master, status, x, y, _) in placed.components.items():
        match = re.match(r"^spare_(\d+)_(\d+)_", name)
        if match and "_tie_" not in name:
            islands.setdefault(match.groups(), []).append((status, y))
    problems = []
    if len(islands) != SPARE_ISLANDS:
        problems.append(f"{len(islands)} islands, expected {SPARE_ISLANDS}")
    for key, cells in islands.items():
        if len(cells) != SPARE_CELLS:
            problems.append(f"island {key} holds {len(cells)} cells")
        if any(status != "FIXED" for status, _ in cells):
            problems.append(f"island {key} is not fixed")
        if len({y for _, y in cells}) != 1:
            problems.append(f"island {key} spans rows")
    return not problems, "; ".join(problems[:5]) or f"{len(islands)} islands of {SPARE_CELLS} fixed cells"


def check_fence(placed, sizes):
    if FENCE not in placed.regions:
        return False, f"no region {FENCE}"
    x0, y0, x1, y1 = placed.regions[FENCE]
    members = placed.groups.get(FENCE, [])
    controller = [name for name in placed.components
                  if name.startswith("u_tiles.u_mbist.") and not name.startswith("u_tiles.u_mbist.g_pair")
                  and placed.components[name][1] != "FIXED"]
    problems = []
    outside = [name for name in controller if name not in members]
    if outside:
        problems.append(f"{len(outside)} controller cells outside the group, such as {outside[0]}")
    for name in members:
        master, _, x, y, _ = placed.components[name]
        width, height = sizes[master]
        if x < x0 - 1e-3 or y < y0 - 1e-3 or x + width > x1 + 1e-3 or y + height > y1 + 1e-3:
            problems.append(f"{name} leaves the fence")
            break
    sram_top = max(y + footprint(master, orient, sizes)[1] for master, _, x, y, orient in placed.components.values()
                   if master == SRAM_MASTER)
    core = placed.core()
    centre = (core[0] + core[2]) / 2
    if not sram_top <= y0 <= sram_top + FENCE_LIFT:
        problems.append(f"fence starts {y0 - sram_top:.1f} um above the SRAM row")
    if abs((x0 + x1) / 2 - centre) > 5:
        problems.append(f"fence centre at x {(x0 + x1) / 2:.1f}, core centre {centre:.1f}")
    return not problems, "; ".join(problems) or (
        f"{len(members)} cells in {x1 - x0:.1f} x {y1 - y0:.1f} um, {y0 - sram_top:.1f} um above the SRAM row, "
        f"centred on the channel mouths")


def check_slices(placed, slices):
    columns = re.findall(r"^\s*\{(\S+) (\d+) \{(\S*)\} (\d+) (\S+) (\d+)\}", Path(slices).read_text(), re.M)
    if not columns:
        raise ValueError(f"no columns in {slices}")
    y0 = placed.core()[1]
    worst = 0.0
    missing = []
    for prefix, index, middle, bits, x, row in columns:
        for bit in range(int(bits)):
            key = f"{prefix}[{index}]{middle}[{bit}]"
            name = next((n for n in placed.components if n.startswith(key)), None)
            if name is None:
                missing.append(key)
                continue
            _, _, px, py, _ = placed.components[name]
            site_y = y0 + (int(row) + bit) * placed.row_height
            worst = max(worst, abs(py - site_y) / placed.row_height, abs(px - float(x)) / placed.row_height)
    if missing:
        return False, f"{len(missing)} sliced registers missing, such as {missing[0]}"
    return worst <= 1.0, f"{len(columns)} columns, worst register {worst:.2f} rows from its site"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and scan swap")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--generated", help="folder of the generated slices.tcl (default: the config's)")
    parser.add_argument("--outline", choices=["full", "compact"], default="full")
    args = parser.parse_args()

    checks = Checks()
    flow = Path(args.config).parent
    generated = Path(args.generated) if args.generated else flow
    try:
        settings = read_settings(args.config)
        sizes = read_lef_sizes(args.lef)
        floorplan = Def(args.floorplan)
        placed = Def(args.placed)
    except Exception as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    if args.outline == "full":
        checks.run("outline", check_outline, placed)
        checks.run("utilization", check_utilization, floorplan, sizes)
        checks.run("macros", check_macros, placed, sizes)
        checks.run("keep-outs", check_keepouts, placed, sizes)
    else:
        checks.run("outline", check_compact_outline, placed)
        checks.run("utilization", check_utilization, floorplan, sizes, COMPACT_UTILIZATION)
        checks.run("macros", check_columns, placed, sizes)
        checks.run("keep-outs", check_column_keepouts, placed, sizes)
    checks.run("pins", check_pins, placed)
    checks.run("scan chains", check_chains, placed, settings)
    checks.run("routing layers", check_layers, placed, settings, flow / "fastroute.tcl")
    checks.run("sliced registers", check_slices, placed, generated / "slices.tcl")
    checks.run("port registers", check_ports, placed, settings)
    checks.run("spare islands", check_spares, placed)
    checks.run("memory test fence", check_fence, placed, sizes)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
