# Spoils a copy of the hand-off views: the fast timing views carry the slow corner's delays, as when
# several corners are loaded in one session, one pin of the abstract is moved off its layout pin and
# another is left out.
import os
import re
import sys

views = sys.argv[1]


def rewrite(name, text):
    path = os.path.join(views, name)
    os.remove(path)
    with open(path, "w") as file:
        file.write(text)


def read(name):
    with open(os.path.join(views, name)) as file:
        return file.read()


for suffix in ("", "_early"):
    slow = read(f"akaroa_xs_slow{suffix}.lib")
    rewrite(f"akaroa_xs_fast{suffix}.lib", slow.replace(f"library (akaroa_xs_slow{suffix})", f"library (akaroa_xs_fast{suffix})", 1))

lef = read("akaroa_xs.lef")
lef = re.sub(r"(PIN hit_u_tdata\[0\].*?RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)",
             lambda match: f"{match.group(1)}{match.group(2)} {float(match.group(3)) + 1:g} {match.group(4)} {float(match.group(5)) + 1:g}",
             lef, count=1, flags=re.S)
lef = re.sub(r"^  PIN apb_psel\n.*?^  END apb_psel\n", "", lef, count=1, flags=re.S | re.M)
rewrite("akaroa_xs.lef", lef)
