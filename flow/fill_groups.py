"""Fill rules by outline space"""
import json
import os
import sys

rules_path, out_dir = sys.argv[1:3]
with open(rules_path) as source:
    rules = json.load(source)

# Group the layers by their space to the outline
groups = {}
for name, layer in rules["layers"].items():
    groups.setdefault(float(layer["space_to_outline"]), {})[name] = layer

# Write one rules file a group, and list each as its space and path
for space, layers in sorted(groups.items()):
    path = os.path.join(out_dir, f"fill_outline_{space:g}.json")
    with open(path, "w") as out:
        json.dump({"layers": layers}, out, indent=1)
    print(f"{space:g} {path}")
