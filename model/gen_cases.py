# writes slots.txt, ingress.hex and egress.hex of every case folder in tests/cases from a fixed seed
import os

import numpy as np

import ceq_model as model
from ceq_model import Settings
from channel import quantize, slot_signal

SEED = 5501
DEFAULT_BETA = 0x5A82


def slot(nprb, layers, data_symbols, load=0, slot_start=0, nid=0, scid=0, dmrs_l=2, beta=DEFAULT_BETA, first_crb=0,
         noise_var=0.003, interferer=0.0, order=4, level=1.0):
    cfg = Settings(nprb, layers, nid, scid, dmrs_l, beta, slot_start, load, data_symbols, first_crb)
    return cfg, dict(noise_var=noise_var, interferer_power=interferer, order=order), level


def cases(rng):
    def draw():
        return dict(nid=int(rng.integers(0, 1 << 16)), scid=int(rng.integers(0, 2)), dmrs_l=int(rng.integers(0, 14)))

    small = draw()
    tail = draw()
    other = dict(draw(), dmrs_l=(tail["dmrs_l"] + 5) % 14)
    layers = draw()
    resets = draw()
    gaps = draw()
    full = draw()
    single = draw()
    short = draw()
    return {
        # the reset values, which the workload run uses without a commit
        "workload": [
            slot(273, 4, 2, load=1, slot_start=0, nid=0, scid=0, dmrs_l=0, interferer=0.5),
        ],
        "small4": [
            slot(4, 4, 3, load=1, slot_start=9, first_crb=1, **small),
            slot(4, 4, 3, slot_start=9, first_crb=1, interferer=1.0, order=2, **small),
        ],
        "tail": [
            slot(273, 4, 1, load=1, slot_start=11, interferer=0.3, **tail),
            slot(100, 2, 1, slot_start=11, first_crb=20, noise_var=3e-4, **other),
        ],
        "layers": [
            slot(1, 1, 2, load=1, slot_start=7, first_crb=2473, noise_var=0.02, level=0.05, **layers),
            slot(13, 2, 2, slot_start=7, first_crb=7, beta=0x4000, interferer=0.5, **layers),
            slot(7, 3, 2, slot_start=7, first_crb=3, beta=0x8000, noise_var=1e-3, order=2, **layers),
        ],
        "resets": [
            slot(10, 4, 2, load=1, slot_start=18, first_crb=51, **resets),
            slot(10, 4, 2, slot_start=18, first_crb=51, interferer=0.5, **resets),
            slot(10, 4, 2, slot_start=18, first_crb=51, level=0.25, **resets),
        ],
        "gaps": [
            slot(30, 3, 2, load=1, slot_start=0, first_crb=245, **gaps),
            # an interferer near the top of the input range drives the residuals past 2^17
            slot(30, 3, 2, slot_start=0, first_crb=6, interferer=28.0, level=1.45, **gaps),
        ],
        "fullslot": [
            slot(273, 4, 13, load=1, slot_start=14, interferer=0.5, **full),
        ],
        # one PRB a symbol, so every PRB goes to reorder bank 0
        "single": [
            slot(1, 4, 13, load=1, slot_start=4, first_crb=100, **single),
            # an interferer on beam 1 drives its Q residuals below -2^15, into the imaginary sums of R above the diagonal
            slot(1, 4, 13, slot_start=4, first_crb=101, interferer=20.0, **single),
        ],
        # partitions 1 to 3 own no PRB in some slots between slots in which they do
        "short": [
            slot(8, 4, 1, load=1, slot_start=19, first_crb=0, **short),
            slot(1, 2, 1, slot_start=19, first_crb=4095, **short),
            slot(2, 3, 1, slot_start=19, first_crb=9, interferer=0.5, **short),
            slot(1, 1, 1, slot_start=19, first_crb=2, level=0.25, **short),
            slot(8, 4, 1, slot_start=19, first_crb=1, interferer=0.5, **short),
            # one layer in every partition, which no other case gives partitions 1 to 3
            slot(8, 1, 1, slot_start=19, first_crb=40, interferer=0.5, **short),
            # the bench holds back the DMRS of PRB 1 in the next slot, so that the last slot starts while
            # partition 1 still works on it; the last two slots have the same settings, so no commit delays the last
            slot(2, 4, 1, slot_start=19, first_crb=5, **short),
            slot(1, 4, 1, slot_start=19, first_crb=17, interferer=0.5, **short),
            slot(1, 4, 1, slot_start=19, first_crb=17, level=0.5, **short),
        ],
        # short slots that each apply a commit, for register reads timed against the slot start
        "status": [
            slot(1, 1, 1, load=int(n == 0), slot_start=2, nid=613, scid=1, dmrs_l=3, first_crb=38) for n in range(6)
        ],
    }


def write_case(rng, name, slots):
    folder = os.path.join(model.CASES, name)
    os.makedirs(folder, exist_ok=True)
    settings = [cfg for cfg, _, _ in slots]
    ingress = []
    egress = []
    peak = 0
    for (cfg, channel, level), n_s in zip(slots, model.slot_numbers(settings)):
        dmrs, data, _ = slot_signal(rng, cfg, n_s, **channel)
        dmrs = quantize(level * dmrs)
        data = [quantize(level * symbol) for symbol in data]
        peak = max([peak, np.abs(dmrs).max()] + [np.abs(symbol).max() for symbol in data])
        ingress += model.ingress_words(True, dmrs)
        for symbol in data:
            ingress += model.ingress_words(False, symbol)
        egress += model.egress_words(model.process_slot(cfg, n_s, dmrs, data))

    with open(os.path.join(folder, "slots.txt"), "w") as stream:
        stream.write("# nprb layers nid scid dmrs_l beta slot_start load data_symbols first_crb\n")
        for cfg in settings:
            stream.write(cfg.line() + "\n")
    with open(os.path.join(folder, "ingress.hex"), "w") as stream:
        stream.writelines(f"{word:065x}\n" for word in ingress)
    with open(os.path.join(folder, "egress.hex"), "w") as stream:
        stream.writelines(f"{word:041x}\n" for word in egress)
    print(f"{name}: {len(settings)} slots, {len(ingress)} ingress beats, {len(egress)} egress beats, peak sample {peak}")


def main():
    rng = np.random.default_rng(SEED)
    for name, slots in cases(rng).items():
        write_case(rng, name, slots)


if __name__ == "__main__":
    main()
