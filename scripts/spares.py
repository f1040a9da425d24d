"""Spare cells: their names, the flow's settings for them, and the control registers they serve."""

import re
from pathlib import Path

PREFIX = "spare_"

# spare_c<cluster>_<cell>_<index>, the cell in lower case without its Vt suffix
NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")

REGISTER_MASTER = re.compile(r"^(SDF|DFF|ICG)")

# wide, regular datapath registers; every other register is control logic
DATAPATH = {
    "las_part": re.compile(r"^u_write\.entry_data|^u_read\.rd_resp_data"),
    "las_top": re.compile(r"^u_write_port\.beat_data|^u_read_port\.u_combine\.(rd_resp|combine)_data"),
}


def cell_key(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master).lower()


def instance_name(cluster, master, index):
    return f"{PREFIX}c{cluster:02d}_{cell_key(master)}_{index}"


def is_spare(name):
    return name.replace("\\", "").startswith(PREFIX)


def is_control_register(level, name, master):
    name = name.replace("\\", "")
    return (REGISTER_MASTER.match(master) is not None and not is_spare(name)
            and DATAPATH[level].search(name) is None)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# active-low pins that the cluster's tie-high cell holds inactive
ACTIVE_LOW_PINS = ("SETN", "RESETN")


def read_settings(config_path):
    """The level's spare settings, with make's continuation lines joined.

    Every setting is None or empty when the configuration leaves it out.
    """
    text = re.sub(r"\\\n", " ", Path(config_path).read_text())
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(LAS_SPARE_\w+)\s*=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    mix = []
    for item in settings.get("LAS_SPARE_MIX", "").split():
        master, _, count = item.partition(":")
        mix.append((master, int(count or 1)))
    values = [float(value) for value in settings.get("LAS_SPARE_SITES", "").split()]
    if len(values) % 2:
        raise ValueError("LAS_SPARE_SITES holds an odd number of values")
    number = lambda key, kind: kind(settings[key]) if key in settings else None
    return {"mix": mix, "sites": list(zip(values[0::2], values[1::2])), "width": number("LAS_SPARE_WIDTH", float),
            "rows": number("LAS_SPARE_ROWS", int), "reach": number("LAS_SPARE_REACH", float)}


def cluster_of(name):
    match = NAME.match(name.replace("\\", ""))
    return int(match.group(1)) if match else None


def tie_net(cluster, high=False):
    return f"{PREFIX}c{cluster:02d}_tie{'hi' if high else 'lo'}"
