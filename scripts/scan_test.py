"""Tester view of the scan chains, from the chain file and the SDC of shift and capture in the pin frame."""

import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"scan test: FAIL, {message}")


def commands(path):
    """The SDC's commands, with continued lines joined."""
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def ports(command):
    return re.findall(r"get_ports \{([^}]*)\}", command)


def read_mode(path):
    clocks, cases, delays = {}, {}, {}
    for command in commands(path):
        words = command.split()
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            period = float(re.search(r"-period (\S+)", command).group(1)) / 1000
            waveform = re.search(r"-waveform \{(\S+) (\S+)\}", command)
            rise, fall = (float(waveform.group(1)) / 1000, float(waveform.group(2)) / 1000) if waveform else (0.0, period / 2)
            clocks[name] = {"ports": ports(command), "period": period, "rise": rise, "fall": fall}
        elif words[0] == "set_case_analysis":
            for port in ports(command):
                cases[port] = int(words[1])
        elif words[0] in ("set_input_delay", "set_output_delay") and re.search(r"scan_(in|out)\[", command):
            side = "max" if " -max" in command else "min"
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command).group(1)
            for port in ports(command):
                entry = delays.setdefault(port, {"clock": clock})
                entry[side] = float(words[1]) / 1000
    if not clocks:
        fail(f"{path} creates no clock")
    return clocks, cases, delays


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_test.py CHAINS.json SHIFT.sdc CAPTURE.sdc OUT.json")
    chains_path, shift_path, capture_path, target = sys.argv[1:]
    definition = json.loads(Path(chains_path).read_text())
    if definition.get("problems"):
        fail(f"{chains_path} lists problems: {definition['problems'][:3]}")

    modes = {}
    for mode, path in (("shift", shift_path), ("capture", capture_path)):
        clocks, cases, delays = read_mode(path)
        for pin in ("scan_mode", "scan_en"):
            if pin not in cases:
                fail(f"{path} does not set {pin}")
        modes[mode] = {"clocks": clocks, "pins": cases, "delays": delays}
    if modes["shift"]["pins"]["scan_en"] != 1 or modes["capture"]["pins"]["scan_en"] != 0:
        fail("scan_en must be 1 in shift and 0 in capture")

    # A scan_in window is when the tester may change the pin, and a scan_out window when it can strobe
    # it, both in ns from the chain's clock edge at the mean arrival of its registers. The SDC must
    # therefore hold the plain budgets, as in the pin frame.
    chains = []
    for chain in definition["chains"]:
        record = {key: chain[key] for key in ("chain", "group", "scan_in", "scan_out", "test_clock", "length")}
        record["inverting"] = chain["inversions"] % 2 == 1
        for mode, content in modes.items():
            windows = {}
            for pin, kind in ((chain["scan_in"], "scan_in"), (chain["scan_out"], "scan_out")):
                delay = content["delays"].get(pin)
                if delay is None or "max" not in delay or "min" not in delay:
                    fail(f"the {mode} SDC gives {pin} no max and min delay")
                clock = content["clocks"][delay["clock"]]
                if chain["test_clock"] not in clock["ports"]:
                    fail(f"{pin} is timed on {delay['clock']} in {mode}, which is not on {chain['test_clock']}")
                if kind == "scan_in":
                    windows[kind] = {"change_from": delay["min"], "change_until": delay["max"]}
                else:
                    windows[kind] = {"valid_from": round(clock["period"] - delay["max"], 4),
                                     "valid_until": round(clock["period"] + delay["min"], 4)}
                windows[kind]["clock"] = delay["clock"]
            record[mode] = windows
        chains.append(record)

    lengths = [chain["length"] for chain in chains]
    result = {
        "generated_by": f"scripts/scan_test.py from {chains_path}, {shift_path} and {capture_path}",
        "design": definition["design"],
        "time_unit": "ns",
        "shift_cycles_to_load": max(lengths),
        "modes": {mode: {"pins": content["pins"], "clocks": content["clocks"]} for mode, content in modes.items()},
        "chains": chains,
    }
    Path(target).write_text(json.dumps(result, indent=1) + "\n")

    shift = modes["shift"]["clocks"]
    stagger = ", ".join(f"{name} {clock['rise']:g}" for name, clock in sorted(shift.items()))
    print(f"scan test: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, shift clock rises at {stagger} ns, "
          f"capture on {', '.join(sorted(modes['capture']['clocks']))}")


if __name__ == "__main__":
    main()
