"""The corner table that the Makefile exports as CORNER_TABLE: NAME:ROLE:LIBERTY for each corner.

Every Python script of the checks and the hand-off reads its corners through this module.
"""
import os
import re

RC = {"slow": "max", "fast": "min", "typical": "nom"}
RC_WORDS = {"slow": "maximum", "fast": "minimum", "typical": "nominal"}


def corners():
    """Ordered list of (name, role, liberty)."""
    table = os.environ.get("CORNER_TABLE", "").split()
    if not table:
        raise SystemExit("CORNER_TABLE is not set: run the script from the Makefile")
    rows = []
    for entry in table:
        fields = entry.split(":")
        if len(fields) != 3 or fields[1] not in RC:
            raise SystemExit(f"CORNER_TABLE entry '{entry}' is not NAME:ROLE:LIBERTY with a known role")
        rows.append(tuple(fields))
    return rows


def names(role=None):
    return [name for name, corner_role, _ in corners() if role is None or corner_role == role]


def role(corner):
    for name, corner_role, _ in corners():
        if name == corner:
            return corner_role
    raise SystemExit(f"no corner {corner} in the corner table")


def condition(corner):
    """'ss 1.60 V 100 C' for ss_100C_1v60."""
    match = re.fullmatch(r"([a-z]+)_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        return corner
    process, minus, degrees, volts, hundredths = match.groups()
    return f"{process} {volts}.{hundredths} V {'-' if minus else ''}{int(degrees)} C"


def label(corner):
    """'ss -40 C' for ss_n40C_1v60."""
    match = re.fullmatch(r"([a-z]+)_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        return corner
    process, minus, degrees, _, _ = match.groups()
    return f"{process} {'-' if minus else ''}{int(degrees)} C"
