# ----------------------------------------------------------------------------
# rtl_level.py : RTL sources and package of a level for the unit benches
# ----------------------------------------------------------------------------

import os
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parents[2]

# RTL_DIR reads the RTL from another folder laid out as rtl/
RTL = pathlib.Path(os.environ.get("RTL_DIR") or ROOT / "rtl").resolve()


def source(name, level=None):
    """The level's own copy of an RTL file where it has one, else the shared file."""
    if level and (RTL / level / name).is_file():
        return RTL / level / name
    return RTL / name


def package(banks, level=None):
    """Four banks use the dfp4 package, other counts the base package's define."""
    if level:
        return RTL / level / "dfp_pkg.sv"
    return RTL / ("dfp4/dfp_pkg.sv" if banks == 4 else "dfp_pkg.sv")


def own_files(level):
    return sorted(path.name for path in (RTL / level).glob("*.sv"))


def package_value(path, name):
    """An integer localparam of the package, or None where it is not found."""
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", path.read_text())
    return int(match.group(1)) if match else None


def level_banks(level):
    """Bank count of a level: the package's literal, else its define's default."""
    text = (RTL / level / "dfp_pkg.sv").read_text()
    match = (re.search(r"localparam\s+int\s+NUM_BANKS\s*=\s*(\d+)\s*;", text)
             or re.search(r"`define\s+DFP_NUM_BANKS\s+(\d+)", text))
    return int(match.group(1)) if match else None


def check_level(level, banks):
    """Bank count to build a level at, or an error message."""
    if not (RTL / level / "dfp_pkg.sv").is_file():
        return None, f"level {level} has no rtl/{level}/dfp_pkg.sv"
    own = level_banks(level)
    if own is None:
        return None, f"no bank count found in rtl/{level}/dfp_pkg.sv"
    if banks is not None and banks != own:
        return None, f"level {level} has {own} banks, not {banks}"
    return own, None
