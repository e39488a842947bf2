#!/usr/bin/env python3
# ============================================================================
# decap_capacitance.py : supply capacitance of the kit decap cells
# ============================================================================
"""Measure the VDD to VSS capacitance of the ASAP7 decap cells by circuit
simulation of the kit's extracted netlists at TT, 0.70 V and 25 C.

The small-signal AC value at 1 MHz is the result. AC at 100 MHz and a slow
supply ramp must agree with it within 1%. Exit 0 when every cell passes,
1 when a simulation or a check fails, 2 when an input is missing.
"""

import argparse
import csv
import math
import os
import pathlib
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Conditions
# ----------------------------------------------------------------------------
SIZES = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
FLAVORS = ("L", "R", "SL")
SUFFIX = "_ASAP7_75t_"

SUPPLY = 0.70
TEMPERATURE = 25.0
MODEL_CORNER = "TT"

AC_LOW = 1.0e6
AC_HIGH = 1.0e8
RAMP_STEP = 0.10
RAMP_TIME = 1.0e-9
AGREEMENT = 0.01
TIE_MARGIN = 0.05
RESISTANCE_FLOOR = 1e-3
SIMULATION_TIMEOUT = 120

METHOD = f"AC {AC_LOW / 1e6:g} MHz, {MODEL_CORNER} {SUPPLY:.2f} V {TEMPERATURE:g} C"

PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = PDK_ROOT / "asap7"
OSDI = KIT / "models" / "osdi" / "bsimcmg.osdi"
MODELS = KIT / "models" / "ngspice" / f"7nm_{MODEL_CORNER}.pm"
NETLIST = KIT / "netlist" / "asap7sc7p5t_28_{flavor}.sp"
LEF = FLOW_HOME / "platforms" / "asap7" / "lef" / "asap7sc7p5t_28_{flavor}_1x_220121a.lef"

CELL_NAME = re.compile(r"^(\w+)" + SUFFIX + r"(L|R|SL)$")
DEVICE_MODEL = re.compile(r"^([np])mos_(lvt|rvt|slvt)$", re.I)
RESULT = re.compile(r"^(\S+)\s*=\s*([-+0-9.eE]+)\s*$")


class InputError(Exception):
    pass


class SimulationError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit netlist
# ----------------------------------------------------------------------------
def read_subcircuits(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    lines = []
    for raw in text.splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)

    subcircuits = {}
    name = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            name = words[1]
            subcircuits[name] = [line]
        elif keyword == ".ends":
            if name is not None:
                subcircuits[name].append(".ends")
            name = None
        elif name is not None:
            subcircuits[name].append(line)
    return subcircuits


def convert_line(line):
    # Extraction annotations ($X, $layer, ...) start at the first word with a
    # dollar sign and run to the end of the line.
    words = []
    for word in line.split():
        if word.startswith("$"):
            break
        words.append(word)

    kind = words[0][0].lower()
    if kind == "r":
        try:
            ohms = float(words[3])
        except (IndexError, ValueError):
            raise InputError(f"unexpected resistor line: {' '.join(words)}")

        # The extractor joins nodes with 10 uOhm resistors, which stall the
        # operating point. They are raised to a floor far below any real one.
        if ohms < RESISTANCE_FLOOR:
            words[3] = f"{RESISTANCE_FLOOR:g}"
        return " ".join(words), None
    if kind in ".cx":
        return " ".join(words), None
    if kind != "m":
        raise InputError(f"unexpected element in extracted netlist: {words[0]}")

    # OSDI devices must be named N..., and BSIM-CMG takes the fin count, not W.
    if len(words) < 6 or not DEVICE_MODEL.match(words[5]):
        raise InputError(f"unexpected transistor line: {' '.join(words)}")
    parameters = [word for word in words[6:] if not word.lower().startswith("w=")]
    device = ("n" + words[0], words[1], words[2], words[3], words[4], words[5])
    return " ".join(device + tuple(parameters)), (words[5][0].lower(), words[2])


def extract_cell(subcircuits, cell):
    if cell not in subcircuits:
        raise InputError(f"{cell} is not in the kit netlist")
    names = [cell] + [name for name in subcircuits if name.startswith(f"PM_{cell}%")]

    header = subcircuits[cell][0].split()
    ports = [port.upper() for port in header[2:]]
    if sorted(ports) != ["VDD", "VSS"]:
        raise InputError(f"{cell} has ports {ports}, expected VDD and VSS")

    deck = []
    gates = []
    for name in names:
        body = subcircuits[name]
        deck.append(body[0])
        for line in body[1:-1]:
            converted, gate = convert_line(line)
            deck.append(converted)
            if gate and name == cell and gate[1].upper() not in ports:
                gates.append(gate)
            if converted[0].lower() == "x" and converted.split()[-1] not in names:
                raise InputError(f"{cell} calls {converted.split()[-1]}, which is not in the netlist")
        deck.append(".ends")
        deck.append("")
    if not gates:
        raise InputError(f"{cell} has no transistor with an internal gate")
    return "\n".join(deck), ports, gates


def read_areas(flavor):
    path = pathlib.Path(str(LEF).format(flavor=flavor))
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    areas = {}
    macro = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            areas[macro] = float(words[1]) * float(words[3])
            macro = None
    return areas


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
def deck_header(cell, title, cell_file, ports):
    connections = " ".join("0" if port == "VSS" else "vdd" for port in ports)
    return [
        f"* {cell} supply capacitance, {title}",
        f".include {MODELS}",
        f".include {cell_file}",
        f".temp {TEMPERATURE:g}",
        f"xdecap {connections} {cell}",
    ]


def ac_deck(cell, cell_file, ports, gates):
    probes = " ".join(f"v(xdecap.{gate.lower()})" for _, gate in gates)
    decades = round(math.log10(AC_HIGH / AC_LOW))

    # The source current flows out of the cell into the positive terminal, so
    # the capacitive part of i(vsupply) is negative.
    lines = deck_header(cell, "small-signal AC", cell_file, ports) + [
        f"vsupply vdd 0 dc {SUPPLY} ac 1",
        ".control",
        "op",
        f"print {probes}",
        f"ac dec 1 {AC_LOW:g} {AC_HIGH:g}",
        "let freq_low = real(frequency[0])",
        f"let freq_high = real(frequency[{decades}])",
        "let cap_ac_low = -imag(i(vsupply)[0]) / (2 * pi * freq_low)",
        f"let cap_ac_high = -imag(i(vsupply)[{decades}]) / (2 * pi * freq_high)",
        "print freq_low freq_high cap_ac_low cap_ac_high",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n"


def ramp_deck(cell, cell_file, ports):
    low = SUPPLY - RAMP_STEP / 2.0
    high = SUPPLY + RAMP_STEP / 2.0
    time = RAMP_TIME
    slope = RAMP_STEP / RAMP_TIME
    points = [(0.0, low), (time, low), (2 * time, high), (3 * time, high), (4 * time, low), (5 * time, low)]
    wave = " ".join(f"{at:.6e} {volts:.4f}" for at, volts in points)

    # Rising and falling currents are read where the supply crosses nominal.
    # Their difference cancels the gate leakage, which is the same on both.
    lines = deck_header(cell, "supply ramp", cell_file, ports) + [
        ".options reltol=1e-6",
        f"vsupply vdd 0 pwl({wave})",
        ".control",
        f"tran {time / 200:.6e} {5 * time:.6e} 0 {time / 200:.6e}",
        f"meas tran current_rise find i(vsupply) at={1.5 * time:.6e}",
        f"meas tran current_fall find i(vsupply) at={3.5 * time:.6e}",
        f"meas tran supply_rise find v(vdd) at={1.5 * time:.6e}",
        f"meas tran supply_fall find v(vdd) at={3.5 * time:.6e}",
        f"let cap_ramp = (current_fall - current_rise) / {2 * slope:.9e}",
        "print cap_ramp",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(work, deck_name, text, wanted):
    deck = work / deck_name
    log = deck.with_suffix(".log")
    deck.write_text(text)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=work, env=environment,
                             capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
    except FileNotFoundError:
        raise SimulationError("ngspice not found")
    except subprocess.TimeoutExpired as timeout:
        partial = [stream if isinstance(stream, str) else stream.decode(errors="replace")
                   for stream in (timeout.stdout or "", timeout.stderr or "")]
        log.write_text("".join(partial))
        raise SimulationError(f"{deck_name} timed out after {SIMULATION_TIMEOUT} s (see {log})")
    output = run.stdout + run.stderr
    log.write_text(output)

    lines = [line.strip() for line in output.splitlines()]
    errors = [" ".join(lines[index:index + 2]) if line.endswith(":") else line
              for index, line in enumerate(lines)
              if re.match(r"error", line, re.I) or "failed!" in line]
    if run.returncode != 0 or errors:
        first = errors[0] if errors else f"exit code {run.returncode}"
        raise SimulationError(f"{deck_name}: {first} (see {log})")

    values = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            values[match.group(1).lower()] = float(match.group(2))
    missing = [name for name in wanted if name.lower() not in values]
    if missing:
        raise SimulationError(f"{deck_name}: no value for {', '.join(missing)} (see {log})")
    return values


def measure(work, cell, subcircuits):
    text, ports, gates = extract_cell(subcircuits, cell)
    cell_file = work / f"{cell}.sp"
    cell_file.write_text(text)

    probes = [f"v(xdecap.{gate.lower()})" for _, gate in gates]
    ac = simulate(work, f"{cell}_ac.sp", ac_deck(cell, cell_file.name, ports, gates),
                  probes + ["freq_low", "freq_high", "cap_ac_low", "cap_ac_high"])
    ramp = simulate(work, f"{cell}_ramp.sp", ramp_deck(cell, cell_file.name, ports),
                    ["cap_ramp", "supply_rise", "supply_fall"])

    # Tie state: every NMOS gate high and every PMOS gate low, or the cell
    # settled in its wrong state and holds almost no charge.
    for (polarity, gate), probe in zip(gates, probes):
        volts = ac[probe.lower()]
        target = SUPPLY if polarity == "n" else 0.0
        if abs(volts - target) > TIE_MARGIN * SUPPLY:
            raise SimulationError(f"{cell}: {polarity}mos gate {gate} at {volts:.3f} V, expected {target:.2f} V")
    for name, hertz in (("freq_low", AC_LOW), ("freq_high", AC_HIGH)):
        if abs(ac[name] / hertz - 1.0) > 1e-6:
            raise SimulationError(f"{cell}: AC point at {ac[name]:g} Hz, expected {hertz:g} Hz")
    for name in ("supply_rise", "supply_fall"):
        if abs(ramp[name] - SUPPLY) > 1e-3:
            raise SimulationError(f"{cell}: ramp read at {ramp[name]:.4f} V, expected {SUPPLY:.2f} V")

    result = {
        "ac_low": ac["cap_ac_low"] * 1e15,
        "ac_high": ac["cap_ac_high"] * 1e15,
        "ramp": ramp["cap_ramp"] * 1e15,
    }
    for name, value in result.items():
        if not math.isfinite(value) or value <= 0.0:
            raise SimulationError(f"{cell}: {name} capacitance {value!r} fF is not a positive number")
    for name in ("ac_high", "ramp"):
        spread = abs(result[name] / result["ac_low"] - 1.0)
        if spread > AGREEMENT:
            raise SimulationError(f"{cell}: {name} {result[name]:.4f} fF differs from AC {AC_LOW / 1e6:g} MHz "
                                  f"{result['ac_low']:.4f} fF by {100 * spread:.2f}%")
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv", type=pathlib.Path, help="output CSV (cell, capacitance_ff, method)")
    parser.add_argument("--cells", nargs="+", metavar="CELL",
                        default=[f"{size}{SUFFIX}{flavor}" for flavor in FLAVORS for size in SIZES],
                        help="kit cell names (default: DECAPx1 to DECAPx10 in L, R and SL)")
    parser.add_argument("--work", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "build" / "decap_capacitance",
                        help="folder for decks and logs")
    args = parser.parse_args()

    if args.csv.exists():
        args.csv.unlink()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Setup
    for path in (OSDI, MODELS):
        if not path.is_file():
            print(f"ERROR {path} not found", file=sys.stderr)
            return 2
    (work / ".spiceinit").write_text(f"set num_threads=1\nosdi {OSDI}\n")

    # Measure
    rows = []
    netlists = {}
    areas = {}
    try:
        for cell in args.cells:
            match = CELL_NAME.match(cell)
            if not match:
                raise InputError(f"{cell} is not an ASAP7 7.5-track cell name")
            flavor = match.group(2)
            if flavor not in netlists:
                netlists[flavor] = read_subcircuits(pathlib.Path(str(NETLIST).format(flavor=flavor)))
                areas[flavor] = read_areas(flavor)
            result = measure(work, cell, netlists[flavor])
            if cell not in areas[flavor]:
                raise InputError(f"{cell} has no SIZE in the {flavor} LEF")
            rows.append((cell, result, areas[flavor][cell]))
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    except SimulationError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1

    # Report
    print(f"{'cell':<22} {'AC 1 MHz':>9} {'AC 100 MHz':>11} {'ramp':>9} {'spread':>7} "
          f"{'area':>7} {'density':>8}")
    print(f"{'':<22} {'fF':>9} {'fF':>11} {'fF':>9} {'%':>7} {'um2':>7} {'fF/um2':>8}")
    for cell, result, area in rows:
        spread = 100.0 * max(abs(result[name] / result["ac_low"] - 1.0) for name in ("ac_high", "ramp"))
        print(f"{cell:<22} {result['ac_low']:9.4f} {result['ac_high']:11.4f} {result['ramp']:9.4f} "
              f"{spread:7.4f} {area:7.4f} {result['ac_low'] / area:8.3f}")

    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("cell", "capacitance_ff", "method"))
        for cell, result, _ in rows:
            writer.writerow((cell, f"{result['ac_low']:.4f}", METHOD))
    print(f"wrote {args.csv} with {len(rows)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
