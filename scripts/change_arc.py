import re
import sys

source, target, pin, timing_type, shift = sys.argv[1:6]
text = open(source).read()
start = text.index('pin("%s") {' % pin)
end = text.index("\n    }", start)
group = text[start:end]
arc = group.index("timing_type : %s;" % timing_type)
arc_end = group.index("\n      }", arc)


def shifted(match):
    values = [float(value) + float(shift) for value in match.group(2).split(",")]
    return match.group(1) + ",".join("%.5f" % value for value in values) + match.group(3)


changed, count = re.subn(r'(values\(")([^"]+)("\))', shifted, group[arc:arc_end])
if count == 0:
    sys.exit("no values in the %s arc of %s" % (timing_type, pin))
open(target, "w").write(text[:start] + group[:arc] + changed + group[arc_end:] + text[end:])
print("%s: %s arc of %s moved by %s ns in %d tables" % (target, timing_type, pin, shift, count))
