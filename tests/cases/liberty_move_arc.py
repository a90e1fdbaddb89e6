import re
import sys

source, pin, kind, delta, target = sys.argv[1:6]
text = open(source).read()

# The first timing group of the pin with that timing type gets every value moved.
start = text.index(f'pin("{pin}")')
arc = text.index(f"timing_type : {kind};", start)
end = text.index("timing()", arc) if "timing()" in text[arc:] else len(text)


def move(match):
    numbers = [float(value) + float(delta) for value in match.group(1).split(",")]
    return 'values("' + ",".join(f"{number:.5f}" for number in numbers) + '")'


text = text[:arc] + re.sub(r'values\("([^"]*)"\)', move, text[arc:end]) + text[end:]
open(target, "w").write(text)
