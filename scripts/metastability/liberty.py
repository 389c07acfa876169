# Table look-ups in the ASAP7 sequential Liberty files
import os
import re

import numpy as np

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBRARIES = {
    "ss": "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "tt": "asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
}


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        yield match.group(1).strip().strip('"'), group_body(text, match.start())


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


class Table:
    def __init__(self, body):
        rows = re.search(r"values\s*\((.*?)\);", body, re.S).group(1)
        self.values = np.array([numbers(row) for row in re.findall(r'"([^"]*)"', rows)])
        self.index_1 = numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1))
        index_2 = re.search(r"index_2\s*\(([^)]*)\)", body)
        self.index_2 = numbers(index_2.group(1)) if index_2 else [0.0]
        # Some constraint tables in the kit have fewer rows than index_1 entries, so
        # only the rows that are present are used.
        self.index_1 = self.index_1[:self.values.shape[0]]

    def at(self, x, y=0.0):
        along_1 = [np.interp(y, self.index_2, row) for row in self.values]
        return float(np.interp(x, self.index_1, along_1))


class Cell:
    def __init__(self, corner, name):
        with open(os.path.join(LIB_DIR, LIBRARIES[corner])) as handle:
            text = handle.read()
        match = re.search(r"\bcell\s*\(\s*%s\s*\)\s*\{" % name, text)
        self.body = group_body(text, match.start())
        self.pins = dict(groups(self.body, "pin"))

    def capacitance(self, pin):
        return float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", self.pins[pin]).group(1))

    def arc(self, pin, related, timing_type):
        # the arc without a when condition
        for _, body in groups(self.pins[pin], "timing"):
            header = re.split(r"\b(?:cell_rise|rise_constraint)\b", body)[0]
            if re.search(r"\bwhen\s*:", header):
                continue
            if re.search(r'related_pin\s*:\s*"%s"' % related, body) and \
                    re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, body):
                return {kind: Table(table) for kind, table in self._tables(body)}
        raise KeyError(f"{pin} {related} {timing_type}")

    @staticmethod
    def _tables(body):
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                     "rise_constraint", "fall_constraint"):
            match = re.search(r"\b" + kind + r"\s*\([^)]*\)\s*\{", body)
            if match:
                yield kind, group_body(body, match.start())
