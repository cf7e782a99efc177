"""Vector writer"""

import argparse
import json
import os
import sys
import time

import numpy as np

from model import config as configs
from model import cine, frontend, image, linestore

HEX = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)


def hex_text(fields, digits):
    """One line per row of fields (rows, count), each field as fixed-width hex."""
    fields = np.asarray(fields, dtype=np.uint64)
    if fields.ndim == 1:
        fields = fields[:, None]
    shifts = np.arange(digits - 1, -1, -1, dtype=np.uint64) * np.uint64(4)
    nibbles = (fields[:, :, None] >> shifts) & np.uint64(15)
    chars = HEX[nibbles.astype(np.int64)].reshape(fields.shape[0], -1)
    newline = np.full((fields.shape[0], 1), ord("\n"), dtype=np.uint8)
    return np.hstack([chars, newline]).tobytes().decode("ascii")


def read_hex(path, fields, digits):
    with open(path) as handle:
        lines = handle.read().split()
    values = np.zeros((len(lines), fields), dtype=np.int64)
    for row, line in enumerate(lines):
        if len(line) != fields * digits:
            raise ValueError(f"{path}:{row + 1}: expected {fields * digits} digits, got {len(line)}")
        for field in range(fields):
            values[row, field] = int(line[field * digits:(field + 1) * digits], 16)
    return values


def signed(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def mask(values, bits):
    return np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)


def lanes_high_first(values):
    return np.asarray(values)[..., ::-1]


def delay_word(delays):
    return ((delays["weight"] << 21) | (mask(delays["sample"], 10) << 11)
            | (delays["fraction"] << 8) | delays["rotation"])


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def write_vectors(config, out, log=print):
    os.makedirs(out, exist_ok=True)
    started = time.time()
    result = image.run(config, log=log)

    with open(os.path.join(out, "config.json"), "w") as handle:
        json.dump(config, handle, indent=1)
        handle.write("\n")
    write(os.path.join(out, "regs.txt"),
          "".join(f"{address:04x} {data:08x}\n" for address, data in configs.register_writes(config)))

    for k in range(len(config["events"])):
        adc = result["adc"][k]
        write(os.path.join(out, f"adc_e{k}.hex"), hex_text(lanes_high_first(mask(adc.T, 12)), 3))

        lines = frontend.serial_lines(frontend.serialize(adc))
        write(os.path.join(out, f"serial_e{k}.hex"), hex_text(lines, 16))

        words = linestore.pack(result["cond_i"][k], result["cond_q"][k])
        write(os.path.join(out, f"cond_e{k}.hex"), hex_text(lanes_high_first(words.T), 9))

        if result["delay"]:
            write(os.path.join(out, f"delay_e{k}.hex"),
                  hex_text(lanes_high_first(delay_word(result["delay"][k])), 6))
            lane_words = linestore.pack(result["lane_i"][k], result["lane_q"][k])
            write(os.path.join(out, f"lane_e{k}.hex"), hex_text(lanes_high_first(lane_words), 9))

        # Leave the frame number, record number and flag mask to the testbench
        record = cine.record_words(result["cond_i"][k], result["cond_q"][k],
                                   channel_enable=config["conditioning"]["channel_enable"])
        header = cine.header_words(0, 0, k, k == len(config["events"]) - 1)
        cine_words = np.concatenate([np.array(header, dtype=np.uint64), cine.host_words(record)])
        write(os.path.join(out, f"cine_e{k}.hex"), hex_text(cine_words, 8))

        partial = (mask(result["partial_i"][k], 12) << 12) | mask(result["partial_q"][k], 12)
        write(os.path.join(out, f"partial_e{k}.hex"), hex_text(partial, 6))
        log(f"{config['name']}: event {k} files written at {time.time() - started:.1f} s")

    accum = (mask(result["accum_i"], 16) << 16) | mask(result["accum_q"], 16)
    write(os.path.join(out, "accum.hex"), hex_text(accum, 8))
    write(os.path.join(out, "frame.hex"), hex_text(result["frame_words"], 8))
    log(f"{config['name']}: wrote {out} in {time.time() - started:.1f} s")
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors")
    parser.add_argument("--config", required=True, choices=sorted(configs.CONFIGS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    write_vectors(configs.get(args.config), args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
