import sys
import tomllib

path, key = sys.argv[1:]
with open(path, "rb") as file:
    limits = tomllib.load(file)
if key in ("macro_mw", "macro_mw_if_any"):
    # the top holds no memories of its own, and its limits give none
    allowances = limits.get("power", {}).get("macro_mw", {})
    if not allowances and key == "macro_mw":
        sys.exit(f"{path}: no [power] macro_mw")
    print(" ".join(f"{cell} {value}" for cell, value in allowances.items()))
elif key == "ir_drop_pct":
    if "ir_drop_pct" not in limits.get("limits", {}):
        sys.exit(f"{path}: no [limits] ir_drop_pct")
    print(limits["limits"]["ir_drop_pct"])
else:
    sys.exit(f"unknown key {key}")
