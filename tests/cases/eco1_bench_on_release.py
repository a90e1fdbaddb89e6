import json
import sys

# A design file and a configuration that run the patched bench against the 1.0 RTL.
work = sys.argv[1]
design = json.load(open("design.json"))
design["bench"]["files"] = [f"build/dbf_eco1/src/{path}" for path in design["bench"]["files"]]
json.dump(design, open(f"{work}/design.json", "w"), indent=2)

config = open("signoff/dbf.toml").read()
config = config.replace('design = "design.json"', f'design = "{work}/design.json"', 1)
open(f"{work}/dbf.toml", "w").write(config)
