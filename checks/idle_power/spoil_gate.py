import re
import sys

source, instance, target = sys.argv[1:]

text = open(source).read()
pattern = re.compile(r"(ICG\w+\s+\\" + re.escape(instance) + r"\s+\([^;]*?\.ENA\()([^)]*)(\))", re.S)
spoiled, count = pattern.subn(r"\g<1>1'b1\g<3>", text)
if count != 1:
    sys.exit(f"{source}: {count} clock gates named {instance}, expected one")
open(target, "w").write(spoiled)
print(f"{target}: enable of {instance} tied high")
