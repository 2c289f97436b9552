# ----------------------------------------------------------------------------
# handoff_paths.py : no path of the build machine in hand-off files
# ----------------------------------------------------------------------------
# Arguments: the hand-off files. A path counts when it begins at a folder of this machine's root
# (/opt/..., /work/..., /var/...); a hierarchy divider after a name is no path. Files are read as
# bytes, so the GDS is searched too.
import mmap
import os
import re
import sys

roots = sorted(name for name in os.listdir("/") if os.path.isdir("/" + name) and re.fullmatch(r"[\w.-]+", name))
pattern = re.compile(rb"(?<![\w.\]\)\\/$])/(?:%s)/[\w.+-]+(?:/[\w.+-]+)*" %
                     b"|".join(re.escape(name.encode()) for name in roots))

found = 0
for path in sys.argv[1:]:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print("handoff paths: %s is missing or empty" % path)
        found += 1
        continue
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        names = [match.group(0).decode(errors="replace") for match in pattern.finditer(data)]
    if names:
        found += len(names)
        print("handoff paths: %s names %d paths, such as %s" % (path, len(names), ", ".join(sorted(set(names))[:3])))

if found:
    print("HANDOFF PATHS FAIL")
    sys.exit(1)
print("handoff paths: %d files, no path of this machine" % (len(sys.argv) - 1))
print("HANDOFF PATHS PASS")
