#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"(SDFH\w+\s+(\\\S+|\w+)\s*\()(.*?)(\);)", re.S)
PIN = r"(\.{}\s*\()\s*(\\\S+\s|[^)\s]+)\s*(\))"


def pin_net(body, pin):
    match = re.search(PIN.format(pin), body)
    return match.group(2).strip() if match else None


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one scan flop broken")
    parser.add_argument("mode", choices=["cut", "hold"],
                        help="cut: tie one scan input low in mid-chain; hold: tie one scan enable low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    flops = list(FLOP.finditer(text))
    if len(flops) < 3:
        print("break: fewer than 3 scan flops")
        return 1
    outputs = {pin_net(flop.group(3), "QN") for flop in flops}

    # the middle flop of the file whose scan input comes straight from another scan flop
    middle = len(flops) // 2
    chosen = None
    for flop in flops[middle:] + flops[:middle]:
        if arguments.mode == "hold" or pin_net(flop.group(3), "SI") in outputs:
            chosen = flop
            break
    if chosen is None:
        print("break: no scan flop fed straight from another")
        return 1

    pin = "SI" if arguments.mode == "cut" else "SE"
    body, count = re.subn(PIN.format(pin), r"\g<1>1'b0\g<3>", chosen.group(3), count=1)
    if count != 1:
        print(f"break: {chosen.group(2)} has no {pin} pin")
        return 1
    with open(arguments.output, "w") as stream:
        stream.write(text[:chosen.start(3)] + body + text[chosen.end(3):])
    print(f"break: {pin} of {chosen.group(2).strip()} tied low in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
