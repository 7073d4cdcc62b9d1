#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_hold.py   Hold buffers at the SRAM pins by class and cause
# ----------------------------------------------------------------------------
"""Usage: sram_hold.py PINS.csv REPAIR_REPORT [TARGET_PS]

PINS.csv is scripts/sram_hold.tcl's line a pin at FF, REPAIR_REPORT the
line a buffer of scripts/repair_buffers.tcl on the same layout. The hold
buffers on the pins' paths must be exactly those that the report classes
as hold buffers at SRAM pins, or the script exits 1; it exits 2 when an
input cannot be read.

Each buffer is then given one cause, in this order. A buffer is not needed
on the extracted wires if it can be taken out while every pin that it
serves keeps TARGET_PS of hold slack (15 ps: the route stage's 10 ps margin
and 5 ps of added SRAM uncertainty). Of the rest, it is needed for the skew
if it can be taken out once each pin is credited with the clock's arrival
at its macro less the arrival at its launching register (after the
reconvergence credit). The rest are needed at zero skew. Buffers that
serve the most pins are tried first, and each removal takes the buffer's
delay off every pin that it serves.

A last line gives the buffers that would stay, by the same rule, if the
launching registers were clocked later by 10 to 40 ps.
"""
import csv
import sys
from collections import Counter, defaultdict

CONTROL = ("addr_in", "we_in", "ce_in")
CAUSES = ("needed at zero skew", "for the skew", "not needed on the extracted wires")


def give_up(message, code=2):
    print(f"sram_hold: {message}")
    print("sram_hold: FAIL")
    sys.exit(code)


def read_pins(path):
    try:
        with open(path) as file:
            pins = list(csv.DictReader(file))
    except OSError as error:
        give_up(f"cannot read {path}: {error}")
    if not pins:
        give_up(f"no pin in {path}")
    for pin in pins:
        buffers = {}
        for entry in pin["buffers"].split():
            name, delay = entry.rsplit(":", 1)
            buffers[name] = float(delay)
        pin["buffers"] = buffers
        for key in ("register_x", "register_y", "pin_x", "pin_y", "distance", "clock_register",
                    "clock_gate", "clock_macro", "crpr", "clock_to_q", "hold_delay", "rest_delay",
                    "margin", "slack"):
            pin[key] = float(pin[key])
        pin["skew"] = pin["clock_macro"] - pin["clock_register"] + pin["crpr"]
        pin["natural"] = pin["clock_to_q"] + pin["rest_delay"]
        pin["kind"] = pin_kind(pin)
    return pins


def pin_kind(pin):
    if pin["class"] in CONTROL:
        return pin["class"]
    register = pin["register"].split(".")[-1].split("[")[0]
    return f"wd_in from {register}"


def read_report(path):
    try:
        with open(path) as file:
            lines = [line.split(None, 3) for line in file if line.strip()]
    except OSError as error:
        give_up(f"cannot read {path}: {error}")
    return {fields[0] for fields in lines if len(fields) == 4 and fields[1] == "hold"
            and fields[3].strip() == "SRAM pins"}


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------
def buffer_delays(pins):
    served = defaultdict(list)
    delay = {}
    for index, pin in enumerate(pins):
        for name, value in pin["buffers"].items():
            served[name].append(index)
            delay[name] = max(delay.get(name, 0.0), value)
    order = sorted(served, key=lambda name: (-len(served[name]), delay[name], name))
    return served, delay, order


def causes(pins, target):
    served, delay, order = buffer_delays(pins)
    room = [pin["slack"] - target for pin in pins]
    cause = {}

    def take_out(label):
        for name in order:
            if name in cause:
                continue
            if all(room[index] >= delay[name] for index in served[name]):
                for index in served[name]:
                    room[index] -= delay[name]
                cause[name] = label

    take_out(CAUSES[2])
    for index, pin in enumerate(pins):
        room[index] += max(0.0, pin["skew"])
    take_out(CAUSES[1])
    for name in order:
        cause.setdefault(name, CAUSES[0])
    return cause, served


def kept_after_shift(pins, target, shift):
    served, delay, order = buffer_delays(pins)
    room = [pin["slack"] - target + shift for pin in pins]
    kept = 0
    for name in order:
        if all(room[index] >= delay[name] for index in served[name]):
            for index in served[name]:
                room[index] -= delay[name]
        else:
            kept += 1
    return kept


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) not in (3, 4):
        give_up(__doc__.splitlines()[0])
    target = float(sys.argv[3]) if len(sys.argv) == 4 else 15.0
    pins = read_pins(sys.argv[1])
    reported = read_report(sys.argv[2])
    traced = {name for pin in pins for name in pin["buffers"]}
    if traced != reported:
        give_up(f"{len(traced)} hold buffers on the SRAM pins' paths, {len(reported)} in the report; "
                f"{len(traced - reported)} only traced, {len(reported - traced)} only reported", 1)

    cause, served = causes(pins, target)
    kind_of = {name: pins[indices[0]]["kind"] for name, indices in served.items()}
    group_of = {name: pins[indices[0]]["group"] for name, indices in served.items()}
    if any(len({pins[index]["kind"] for index in indices}) > 1 for indices in served.values()):
        give_up("a hold buffer serves pins of two classes")

    print(f"sram_hold: {sys.argv[1]}, {len(pins)} pins, {len(traced)} hold buffers, "
          f"equal to the report's {len(reported)}")
    print(f"sram_hold: {'class':22s} {'group':>5s} {'pins':>5s} {'nets':>5s} {'buffers':>8s} {'a net':>6s} "
          f"{'skew':>6s} {'cq+wire':>8s} {'um':>6s} {'at x, y':>13s} {'slack':>6s} {'needed':>7s} {'skew':>5s} {'wires':>6s}")
    rows = defaultdict(list)
    for pin in pins:
        rows[(pin["kind"], pin["group"])].append(pin)
    totals = Counter()
    for key in sorted(rows):
        group_pins = rows[key]
        nets = {pin["register"] for pin in group_pins}
        buffers = [name for name in served if (kind_of[name], group_of[name]) == key]
        count = Counter(cause[name] for name in buffers)
        totals.update(count)
        print(f"sram_hold: {key[0]:22s} {key[1]:>5s} {len(group_pins):5d} {len(nets):5d} {len(buffers):8d} "
              f"{len(buffers) / len(nets):6.2f} {mean(p['skew'] for p in group_pins):6.1f} "
              f"{mean(p['natural'] for p in group_pins):8.1f} {mean(p['distance'] for p in group_pins):6.1f} "
              f"{mean(p['register_x'] for p in group_pins):6.1f},{mean(p['register_y'] for p in group_pins):6.1f} "
              f"{min(p['slack'] for p in group_pins):6.1f} "
              f"{count[CAUSES[0]]:7d} {count[CAUSES[1]]:5d} {count[CAUSES[2]]:6d}")

    print(f"sram_hold: {'macro':58s} {'pins':>5s} {'buffers':>8s} {'own':>5s} {'register':>9s} {'gate':>6s} "
          f"{'macro':>6s} {'crpr':>6s} {'skew':>6s} {'cq+wire':>8s} {'um':>6s}")
    share = defaultdict(float)
    own = Counter()
    for name, indices in served.items():
        for index in indices:
            share[pins[index]["macro"]] += 1.0 / len(indices)
        served_macros = {pins[index]["macro"] for index in indices}
        if len(served_macros) == 1:
            own[served_macros.pop()] += 1
    macros = defaultdict(list)
    for pin in pins:
        macros[pin["macro"]].append(pin)
    for macro in sorted(macros):
        macro_pins = macros[macro]
        print(f"sram_hold: {macro:58s} {len(macro_pins):5d} {share[macro]:8.1f} {own[macro]:5d} "
              f"{mean(p['clock_register'] for p in macro_pins):9.1f} {mean(p['clock_gate'] for p in macro_pins):6.1f} "
              f"{mean(p['clock_macro'] for p in macro_pins):6.1f} {mean(p['crpr'] for p in macro_pins):6.1f} "
              f"{mean(p['skew'] for p in macro_pins):6.1f} {mean(p['natural'] for p in macro_pins):8.1f} "
              f"{mean(p['distance'] for p in macro_pins):6.1f}")

    # Buffers that serve one macro, by its pins' class, and those of several
    heading = f"{'needed':>6s} {'skew':>6s} {'wires':>6s}"
    print(f"sram_hold: {'buffers of one macro or of several':58s} {'control pins':>20s} {'write data':>20s}")
    print(f"sram_hold: {'':58s} {heading:>20s} {heading:>20s}")
    where = Counter()
    for name, indices in served.items():
        served_macros = {pins[index]["macro"] for index in indices}
        macro = served_macros.pop() if len(served_macros) == 1 else "several macros"
        data = "write data" if pins[indices[0]]["class"] == "wd_in" else "control pins"
        where[(macro, data, cause[name])] += 1
    for macro in sorted(macros) + ["several macros"]:
        columns = []
        for data in ("control pins", "write data"):
            columns.append(" ".join(f"{where[(macro, data, label)]:6d}" for label in CAUSES))
        print(f"sram_hold: {macro:58s} {columns[0]:>20s} {columns[1]:>20s}")

    skews = [pin["skew"] for pin in pins]
    print(f"sram_hold: skew over the {len(pins)} pins: mean {mean(skews):.1f} ps, "
          f"least {min(skews):.1f} ps, most {max(skews):.1f} ps")
    print(f"sram_hold: causes at {target:g} ps of hold slack: "
          + ", ".join(f"{totals[label]} {label}" for label in CAUSES) + f", {sum(totals.values())} in all")
    print(f"sram_hold: kept at {target:g} ps with the launching registers clocked later by "
          + ", ".join(f"{shift} ps: {kept_after_shift(pins, target, shift)}" for shift in (0, 10, 20, 30, 40)))


if __name__ == "__main__":
    main()
