import re
import sys

# write_timing_model gives the forwarded clock a falling-edge arc with a negative rise
# delay, and the chip then derives lum_clk's rising edge from the falling edge of
# tcon_clk, 5 ns early. The output follows the rising edge alone, so that arc goes.
for path in sys.argv[1:]:
    text = open(path).read()
    start = text.index('pin("lum_clk")')
    end = text.index('pin("lum_valid")', start)
    pin = text[start:end]
    arcs = re.findall(r"      timing\(\) \{.*?\n      \}\n", pin, re.S)
    falling = [arc for arc in arcs if "timing_type : falling_edge;" in arc]
    if len(arcs) != 2 or len(falling) != 1:
        sys.exit(f"{path}: expected one rising and one falling arc on lum_clk, found {len(arcs)}")
    text = text[:start] + pin.replace(falling[0], "") + text[end:]
    open(path, "w").write(text)
    print(f"{path}: falling-edge arc of lum_clk removed")
