"""Print the start, end and slack of the worst path of each given kind from OpenSTA reports.

Arguments come in threes: a label, a report file and the path type (max or min).
"""
import re, sys
def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        m = re.search(r"([-\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        t = re.search(r"Path Type: (\w+)", block)
        if m and t:
            yield float(m.group(1)), t.group(1), "Startpoint: " + block.split("\n\n\n")[0].rstrip()
out=[]
for label, path, kind in [(a, b, c) for a, b, c in zip(sys.argv[1::3], sys.argv[2::3], sys.argv[3::3])]:
    best = min((p for p in paths(open(path).read()) if p[1] == kind and "Path Group: asynchronous" not in p[2]), key=lambda p: p[0])
    lines = best[2].split("\n")
    keep = [l for l in lines if l.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type")) or "slack" in l or "data arrival" in l or "data required" in l or "(rising" in l or "(falling" in l]
    out.append(f"--- {label} ---\n" + "\n".join(keep))
print("\n\n".join(out))
