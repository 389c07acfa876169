#!/usr/bin/python3
# Metastability sweep: bisect the data edge onto the balance point of each flop and corner
import argparse
import concurrent.futures
import json
import os
import subprocess
import time

import numpy as np

import liberty

HERE = os.path.dirname(os.path.abspath(__file__))
WORK = os.environ.get("METASTABILITY_DIR", os.path.join(os.getcwd(), "build", "metastability"))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MODELS = os.path.join(PDK_ROOT, "asap7", "models", "ngspice")

CORNERS = {
    "ss": {"models": "7nm_SS.pm", "vdd": 0.63, "temp": 100, "slew": 30e-12},
    "tt": {"models": "7nm_TT.pm", "vdd": 0.70, "temp": 25, "slew": 20e-12},
}

# Latch nodes, found from the extracted connectivity (nets.py). MH is the master node after
# the D input stage and MS its inverse, SH the slave node driving QN and SS its inverse.
# The SLVT view has the same devices and parasitic nets as the RVT one, so the names carry over.
CELLS = {
    "sdfh": {"cell": "SDFHx1_ASAP7_75t_SL", "bench": "tb_sdfh.sp",
             "probes": {"mh": "x1.n_m9_g", "ms": "x1.n_m9_d", "sh": "x1.n_m15_g", "ss": "x1.n_m13_d"}},
}

EDGES = {"rise": 0, "fall": 1}

T_LOAD = 100e-12
T_CLK = 600e-12
T_STOP = 1.8e-9
WIRE_LOAD = 1e-15
BRACKET = (-150e-12, 100e-12)
RESOLUTION = 1e-21
OFFSETS = 10.0 ** -np.arange(11.0, 20.01, 0.5)


def read_raw(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header, body = data.split(b"Binary:\n", 1)
    lines = header.decode().splitlines()
    count = int(next(line for line in lines if line.startswith("No. Variables")).split(":")[1])
    points = int(next(line for line in lines if line.startswith("No. Points")).split(":")[1])
    start = lines.index("Variables:") + 1
    names = [line.split()[1] for line in lines[start:start + count]]
    values = np.frombuffer(body, dtype="<f8", count=count * points).reshape(points, count)
    return {name: values[:, column] for column, name in enumerate(names)}


def crossings(time_axis, wave, level):
    above = wave > level
    index = np.nonzero(above[1:] != above[:-1])[0]
    fraction = (level - wave[index]) / (wave[index + 1] - wave[index])
    return time_axis[index] + fraction * (time_axis[index + 1] - time_axis[index]), above[index + 1]


class Case:
    def __init__(self, cell, corner, edge, high_time=None, max_step=1e-12):
        self.name = f"{cell}_{corner}_{edge}" + (f"_high{high_time:.0f}" if high_time else "")
        self.max_step = max_step
        self.t_fall = T_CLK + high_time * 1e-12 if high_time else 10e-9
        self.cell = CELLS[cell]
        self.corner = CORNERS[corner]
        self.d_old = EDGES[edge]
        self.folder = os.path.join(WORK, "runs", self.name)
        os.makedirs(self.folder, exist_ok=True)
        pin_load = liberty.Cell(corner, self.cell["cell"]).capacitance("D") * 1e-15
        self.c_load = WIRE_LOAD + pin_load
        self.runs = []

    def simulate(self, dt, kind):
        dt = float(dt)
        index = len(self.runs)
        deck = os.path.join(self.folder, f"{index:03d}.sp")
        raw = os.path.join(self.folder, f"{index:03d}.raw")
        vdd = self.corner["vdd"]
        params = {
            "vdd": vdd, "slew_clk": self.corner["slew"], "slew_d": self.corner["slew"],
            "t_load": T_LOAD, "t_clk": T_CLK, "t_data": T_CLK + dt, "d_old": self.d_old,
            "c_load": self.c_load, "t_stop": T_STOP, "t_fall": self.t_fall, "t_max": self.max_step,
        }
        with open(deck, "w") as handle:
            handle.write(f"* {self.cell['cell']} metastability run {index}, dt = {dt!r} s\n")
            for key, value in params.items():
                handle.write(f".param {key}={value!r}\n")
            handle.write(f".temp {self.corner['temp']}\n")
            handle.write(f".include {os.path.join(MODELS, self.corner['models'])}\n")
            handle.write(f".include {os.path.join(WORK, 'build', self.cell['cell'] + '.sp')}\n")
            handle.write(f".include {os.path.join(HERE, self.cell['bench'])}\n")
            handle.write(".control\nrun\nset filetype=binary\n")
            for name, node in self.cell["probes"].items():
                handle.write(f"let {name} = v({node})\n")
            handle.write(f"write {raw} v(clk) v(qn) {' '.join(self.cell['probes'])}\n.endc\n.end\n")

        # ngspice reads .spiceinit from its working folder, so it runs beside the kept copy of it
        environment = dict(os.environ, OMP_NUM_THREADS="1")
        result = subprocess.run(["ngspice", "-b", deck], cwd=HERE, env=environment,
                                capture_output=True, text=True, timeout=300)
        with open(deck[:-3] + ".log", "w") as handle:
            handle.write(result.stdout + result.stderr)
        if not os.path.exists(raw):
            raise RuntimeError(f"ngspice failed on {deck}")
        waves = read_raw(raw)

        time_axis, qn = waves["time"], waves["v(qn)"]
        qn_new = vdd * self.d_old
        final = qn[-1]
        record = {"index": index, "kind": kind, "dt": dt, "raw": os.path.relpath(raw, WORK),
                  "qn_final": float(final)}
        record["captured"] = bool(abs(final - qn_new) < 0.2 * vdd)
        record["unresolved"] = bool(0.2 * vdd <= final <= 0.8 * vdd)
        record["t_cq"] = None
        if record["captured"]:
            times, rising = crossings(time_axis, qn, 0.5 * vdd)
            toward_new = times[(times > T_CLK) & (rising == bool(self.d_old))]
            if len(toward_new):
                record["t_cq"] = float(toward_new[-1] - T_CLK)
        self.runs.append(record)
        return record

    def sweep(self):
        started = time.time()
        low, high = BRACKET
        if not self.simulate(low, "nominal")["captured"] or self.simulate(high, "bracket")["captured"]:
            raise RuntimeError(f"{self.name}: bracket does not straddle the balance point")

        while high - low > RESOLUTION:
            middle = 0.5 * (low + high)
            record = self.simulate(middle, "bisect")
            if record["unresolved"]:
                break
            if record["captured"]:
                low = middle
            else:
                high = middle
        balance = 0.5 * (low + high)

        for offset in OFFSETS:
            self.simulate(balance - offset, "capture")
            self.simulate(balance + offset, "hold")

        summary = {"case": self.name, "cell": self.cell["cell"], "corner": self.corner,
                   "d_old": self.d_old, "c_load": self.c_load, "max_step": self.max_step, "t_clk": T_CLK, "t_fall": self.t_fall,
                   "balance": balance, "bracket": [low, high],
                   "seconds": round(time.time() - started, 1), "runs": self.runs}
        with open(os.path.join(WORK, "runs", self.name + ".json"), "w") as handle:
            json.dump(summary, handle, indent=1)
        return f"{self.name}: dt0 = {balance * 1e12:.9f} ps, {len(self.runs)} runs, {summary['seconds']} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", default=list(CELLS), choices=list(CELLS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--edges", nargs="+", default=list(EDGES), choices=list(EDGES))
    parser.add_argument("--high-time", type=float, help="CLK high time after the test edge, ps")
    parser.add_argument("--max-step", type=float, default=1.0, help="largest transient step, ps")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    cases = [Case(cell, corner, edge, args.high_time, args.max_step * 1e-12)
             for cell in args.cells for corner in args.corners for edge in args.edges]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for line in pool.map(Case.sweep, cases):
            print(line, flush=True)


if __name__ == "__main__":
    main()
