# ----------------------------------------------------------------------------
# registers.py : register map, reset values and pass constants
# ----------------------------------------------------------------------------

from dataclasses import dataclass

COUNTER_MAX = 0xFFFF

# ID bits 31:16 name the product by its bank count, bits 15:0 the revision
PRODUCT_CODE = {2: 0x0DF0, 4: 0x0DF4}
REVISION_CODE = 0x0002


def id_value(num_banks):
    if num_banks not in PRODUCT_CODE:
        raise ValueError(f"no product has {num_banks} banks")
    return (PRODUCT_CODE[num_banks] << 16) | REVISION_CODE


# offset: (name, kind, reset, writable mask), with the ID set by the bank count
REGISTER_MAP = {
    0x000: ("ID",          "RO", None,       0x00000000),
    0x008: ("RECIP0",      "RW", 0x00000000, 0x000FFFFF),
    0x00C: ("RECIP1",      "RW", 0x00000000, 0x000FFFFF),
    0x010: ("RATIO",       "RW", 0x00000000, 0x0003FFFF),
    0x014: ("DEPTH_SCALE", "RW", 0x00000000, 0x0000FFFF),
    0x018: ("WRAP",        "RW", 0xFFFF0000, 0xFFFF0007),
    0x01C: ("CONF",        "RW", 0x00000000, 0x0000FF0F),
    0x020: ("WEIGHT_LO",   "RW", 0x00000008, 0xFFFFFFFF),
    0x024: ("WEIGHT_HI",   "RW", 0x00000000, 0xFFFFFFFF),
    0x030: ("DROP0",       "RC", 0x00000000, 0x00000000),
    0x034: ("DROP1",       "RC", 0x00000000, 0x00000000),
    0x038: ("DROP2",       "RC", 0x00000000, 0x00000000),
    0x03C: ("DROP3",       "RC", 0x00000000, 0x00000000),
    0x040: ("OVERRUN",     "RC", 0x00000000, 0x00000000),
}
OFFSET = {name: offset for offset, (name, _, _, _) in REGISTER_MAP.items()}
PASS_REGISTERS = ("RATIO", "DEPTH_SCALE", "WRAP", "CONF", "WEIGHT_LO", "WEIGHT_HI")


@dataclass(frozen=True)
class Config:
    ratio: int = 0
    depth_scale: int = 0
    num_cand_m1: int = 0
    wrap_tol: int = 0xFFFF
    conf_shift: int = 0
    conf_min: int = 0
    weights: tuple = (8,) + (0,) * 15

    @classmethod
    def from_registers(cls, values):
        wrap = values["WRAP"]
        conf = values["CONF"]
        packed = values["WEIGHT_LO"] | (values["WEIGHT_HI"] << 32)
        return cls(ratio=values["RATIO"],
                   depth_scale=values["DEPTH_SCALE"],
                   num_cand_m1=wrap & 7,
                   wrap_tol=wrap >> 16,
                   conf_shift=conf & 0xF,
                   conf_min=(conf >> 8) & 0xFF,
                   weights=tuple((packed >> (4 * k)) & 0xF for k in range(16)))

    def register_values(self):
        packed = sum(w << (4 * k) for k, w in enumerate(self.weights))
        return {"RATIO": self.ratio,
                "DEPTH_SCALE": self.depth_scale,
                "WRAP": (self.wrap_tol << 16) | self.num_cand_m1,
                "CONF": (self.conf_min << 8) | self.conf_shift,
                "WEIGHT_LO": packed & 0xFFFFFFFF,
                "WEIGHT_HI": packed >> 32}


def reset_values():
    return {name: reset for (name, kind, reset, _) in REGISTER_MAP.values() if kind == "RW"}


def masked_write(values, offset, data):
    """Apply one register write to a dict of RW values and return the new dict."""
    name, kind, _, mask = REGISTER_MAP[offset & 0xFFC]
    updated = dict(values)
    if kind == "RW":
        updated[name] = data & mask
    return updated


class RegisterFile:
    """Value-level register file seen from APB, counters included."""

    def __init__(self, num_banks=4):
        self.num_banks = num_banks
        self.id = id_value(num_banks)
        self.values = reset_values()
        self.counters = {"DROP0": 0, "DROP1": 0, "DROP2": 0, "DROP3": 0, "OVERRUN": 0}

    def read(self, address):
        offset = address & 0xFFC
        if offset not in REGISTER_MAP:
            return 0, True
        name, kind, _, _ = REGISTER_MAP[offset]
        if kind == "RO":
            return self.id, False
        if kind == "RC":
            return self.counters[name], False
        return self.values[name], False

    def write(self, address, data):
        offset = address & 0xFFC
        if offset not in REGISTER_MAP:
            return True
        name, kind, _, _ = REGISTER_MAP[offset]
        if kind == "RC":
            self.counters[name] = 0
        else:
            self.values = masked_write(self.values, offset, data)
        return False

    def count(self, name, amount=1):
        if name.startswith("DROP") and int(name[4:]) >= self.num_banks:
            return
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def config(self):
        return Config.from_registers(self.values)


def counter_value(log, clears, at_cycle):
    """Counter value after cycle at_cycle, from (cycle, amount) counts and clear cycles.

    A clear in the cycle of k counts leaves the counter at k.
    """
    amounts = {}
    for cycle, amount in log:
        if cycle <= at_cycle:
            amounts[cycle] = amounts.get(cycle, 0) + amount
    clear_set = {cycle for cycle in clears if cycle <= at_cycle}

    value = 0
    for cycle in sorted(set(amounts) | clear_set):
        if cycle in clear_set:
            value = min(COUNTER_MAX, amounts.get(cycle, 0))
        else:
            value = min(COUNTER_MAX, value + amounts[cycle])
    return value
