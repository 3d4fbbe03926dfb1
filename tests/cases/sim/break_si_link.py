import re
import sys

source, target = sys.argv[1], sys.argv[2]
victim = int(sys.argv[3]) if len(sys.argv) > 3 else 5000

text = open(source).read()
flops = list(re.finditer(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))
if len(flops) <= victim:
    raise SystemExit(f"{source} has {len(flops)} scan flops, fewer than {victim + 1}")

flop = flops[victim]
link = re.search(r"\.SI\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", flop.group(2))
if not link:
    raise SystemExit(f"{flop.group(1)} has no SI connection")

start = flop.start(2) + link.start()
end = flop.start(2) + link.end()
with open(target, "w") as out:
    out.write(text[:start] + ".SI()" + text[end:])
print(f"opened SI of {flop.group(1)}, was {link.group(1).strip()}")
