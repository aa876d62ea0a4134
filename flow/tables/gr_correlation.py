#!/usr/bin/env python3
# Helicon-GRF global route slack correlation

import argparse
import csv
import math
import shlex
import sys


def read_slack(path):
    with open(path) as stream:
        return {row["endpoint"]: float(row["slack_ps"]) for row in csv.DictReader(stream)}


def read_netlist(path):
    instances = {}
    nets = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "inst":
                instances[words[1]] = words[2]
            elif words[0] == "net":
                nets[words[1]] = tuple(words[2:])
    return instances, nets


def compare_netlists(first_path, second_path):
    """Return lines describing every difference between two netlist dumps."""
    first_instances, first_nets = read_netlist(first_path)
    second_instances, second_nets = read_netlist(second_path)
    differences = []
    for kind, first, second in (("instance", first_instances, second_instances), ("net", first_nets, second_nets)):
        only_first = sorted(set(first) - set(second))
        only_second = sorted(set(second) - set(first))
        changed = sorted(name for name in set(first) & set(second) if first[name] != second[name])
        for label, names in ((f"{kind.capitalize()}s only in the global route", only_first),
                             (f"{kind.capitalize()}s only in the extracted database", only_second),
                             (f"{kind.capitalize()}s with other {'cells' if kind == 'instance' else 'connections'}",
                              changed)):
            if names:
                differences.append(f"{label}: {len(names)}, for example {names[0]}")
    summary = (f"{len(first_instances)} instances and {len(first_nets)} nets against "
               f"{len(second_instances)} and {len(second_nets)}")
    return differences, summary


def main():
    parser = argparse.ArgumentParser(description="Compare global route and extracted setup slack on one netlist.")
    parser.add_argument("--groute", required=True, help="endpoint slack from the global route estimate")
    parser.add_argument("--signoff", required=True, help="endpoint slack with extracted parasitics")
    parser.add_argument("--groute-netlist", required=True)
    parser.add_argument("--signoff-netlist", required=True)
    parser.add_argument("--worst", type=int, default=1000)
    parser.add_argument("--limit", type=float, default=30.0, help="largest allowed difference, ps")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    command = "python3 " + " ".join(shlex.quote(word) for word in sys.argv)

    # Check that both databases hold the same netlist
    netlist_differences, netlist_summary = compare_netlists(arguments.groute_netlist, arguments.signoff_netlist)
    print(f"gr_correlation: netlists compared, {netlist_summary}")
    if netlist_differences:
        with open(arguments.summary, "w") as stream:
            stream.write("Global route against extracted setup slack\n\n")
            stream.write(f"Command: {command}\n\n")
            stream.write("FAIL: the two databases do not hold the same netlist, so no slack was compared.\n")
            for line in netlist_differences:
                stream.write(line + "\n")
        for line in netlist_differences:
            print("gr_correlation: " + line)
        print("gr_correlation: FAIL, the two databases do not hold the same netlist")
        sys.exit(1)

    # Pair the worst endpoints by extracted slack
    groute = read_slack(arguments.groute)
    signoff = read_slack(arguments.signoff)
    worst = sorted(signoff, key=lambda endpoint: signoff[endpoint])[:arguments.worst]
    if not worst:
        sys.exit("gr_correlation: FAIL, the extracted dump holds no endpoints")
    missing = [endpoint for endpoint in worst if endpoint not in groute]
    if missing:
        print(f"gr_correlation: FAIL, {len(missing)} of the worst endpoints have no global route slack, "
              f"for example {missing[0]}")
        sys.exit(1)
    differences = [groute[endpoint] - signoff[endpoint] for endpoint in worst]
    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["endpoint", "extracted_ps", "groute_ps", "difference_ps"])
        for endpoint, difference in zip(worst, differences):
            writer.writerow([endpoint, f"{signoff[endpoint]:.2f}", f"{groute[endpoint]:.2f}", f"{difference:.2f}"])

    # Summarise the differences
    count = len(differences)
    mean = sum(differences) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in differences) / (count - 1)) if count > 1 else 0.0
    largest = max(abs(value) for value in differences)
    beyond = sum(1 for value in differences if abs(value) > arguments.limit)
    verdict = "PASS" if beyond == 0 else "FAIL"
    lines = [
        f"Endpoints compared: {count}" + (f" (every endpoint, fewer than {arguments.worst})"
                                          if count < arguments.worst else ""),
        f"Extracted slack of the last endpoint compared: {signoff[worst[-1]]:.1f} ps",
        f"Mean difference (global route minus extracted): {mean:+.1f} ps",
        f"Standard deviation: {deviation:.1f} ps",
        f"Largest |difference|: {largest:.1f} ps",
        f"Endpoints beyond {arguments.limit:g} ps: {beyond}",
        f"{verdict}: global route slack within {arguments.limit:g} ps of extracted slack on "
        f"{count - beyond} of {count} endpoints",
    ]
    with open(arguments.summary, "w") as stream:
        stream.write("Global route against extracted setup slack\n\n")
        stream.write(f"Command: {command}\n\n")
        stream.write(f"Both databases hold the same netlist ({netlist_summary}), with filler, tap and decap cells "
                     f"left out. The endpoints are the worst by extracted setup slack at the slow corner, and the "
                     f"pairs are in {arguments.csv}.\n\n")
        for line in lines:
            stream.write(line + "\n")
    for line in lines:
        print("gr_correlation: " + line)
    if beyond:
        sys.exit(1)


if __name__ == "__main__":
    main()
