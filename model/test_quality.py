import sys

import numpy as np

import ceq_model as model
import test_covariance
from ceq_model import Settings, decode_nv
from channel import PORTS, Truth, beam_powers, channel, complex_noise, constellation, dmrs_signal, quantize

# a covariance estimated per PRB from 4 degrees of freedom in 8 dimensions loses up
# to about 2.3 dB against the ideal receiver, which knows the true covariance
SINR_MARGIN_DB = 2.5
GAIN_MARGIN_DB = 0.5
NV_MARGIN_DB = 2.0

SEED = 3907
NPRB = 24
DATA_SYMBOLS = 2

# each slot draws its own channel and interferer, so the claimed conditions get more of them
CLAIMED_SLOTS = 48
OTHER_SLOTS = 24
SNRS = (10, 15, 20, 25, 30, 35)

# interferer power per beam port over the noise, averaged over the ports
INTERFERER_DB = 10.0

SPREADS = ("none", "concentrated", "even", "random")
CHANNELS = ("selective", "flat")

# the SNRs of each interferer spread that the targets table claims, at every channel and layer count
CLAIMED = {"none": (10, 15, 20), "concentrated": (10,)}


def db(value):
    return 10 * np.log10(value)


def interferer_signature(rng, spread, power):
    """Spatial signature whose power summed over the beam ports is PORTS x power."""
    if spread == "concentrated":
        shape = complex_noise(rng, PORTS, 1.0) * np.sqrt(beam_powers(rng, 1)[:, 0])
    elif spread == "even":
        shape = np.exp(2j * np.pi * rng.random(PORTS))
    else:
        shape = complex_noise(rng, PORTS, 1.0)
    return shape * np.sqrt(PORTS * power) / np.linalg.norm(shape)


def flat_channel(rng, nprb, layers):
    """The same complex Gaussian entry per beam port and layer on every subcarrier, a layer's power summing to 1."""
    return np.repeat(complex_noise(rng, (1, PORTS, layers), 1 / PORTS), 12 * nprb, axis=0)


def slot_signal(rng, cfg, n_s, kind, snr_db, spread):
    """DMRS and data symbols of one slot at the given DMRS power per beam port over the noise."""
    count = 12 * cfg.nprb
    h = (channel if kind == "selective" else flat_channel)(rng, cfg.nprb, cfg.layers)
    dmrs = dmrs_signal(cfg, n_s, h)
    noise_var = np.mean(np.abs(dmrs) ** 2) / 10 ** (snr_db / 10)
    signature = np.zeros(PORTS, complex)
    if spread != "none":
        signature = interferer_signature(rng, spread, noise_var * 10 ** (INTERFERER_DB / 10))

    def impairment():
        return complex_noise(rng, (count, PORTS), noise_var) + np.outer(constellation(rng, count, 2), signature)

    dmrs = dmrs + impairment()
    beta = cfg.beta / 32768
    data = []
    symbols = []
    for _ in range(cfg.data_symbols):
        x = constellation(rng, count * cfg.layers, 4).reshape(count, cfg.layers)
        data.append(beta * np.einsum("kpl,kl->kp", h, x) + impairment())
        symbols.append(x)
    return dmrs, data, Truth(h, noise_var, signature, symbols)


def ideal_mse(truth, beta):
    """Error power per subcarrier and layer of the unbiased MMSE-IRC with the true channel and covariance."""
    h = beta * truth.h
    covariance = truth.noise_var * np.eye(PORTS) + np.outer(truth.signature, truth.signature.conj())
    total = np.einsum("kpl,kql->kpq", h, h.conj()) + covariance[None]
    mu = np.real(np.einsum("kpl,kpl->kl", h.conj(), np.linalg.solve(total, h)))
    return (1 - mu) / mu


def weight_gain(result, truth, layers, beta):
    """Gain of the model's weights on the true channel, per subcarrier and layer."""
    w = np.array([[[complex(*c) for c in prb.weights[l]] for l in range(layers)] for prb in result.prbs])
    w /= 2.0 ** np.array([prb.exponents[:layers] for prb in result.prbs])[..., None]
    return np.einsum("klp,kpl->kl", np.repeat(w, 12, axis=0), beta * truth.h)


def measure(kind, layers, spread, snr_db, slots):
    """Per-layer figures in dB: SINR loss against the ideal, gain, worst slot's gain, noise variance over the error."""
    rng = np.random.default_rng([SEED, CHANNELS.index(kind), layers, SPREADS.index(spread), int(snr_db)])
    cfg = Settings(nprb=NPRB, layers=layers, nid=int(rng.integers(0, 1 << 16)), dmrs_l=2, data_symbols=DATA_SYMBOLS)
    beta = cfg.beta / 32768
    sent = []
    received = []
    reported = []
    ideal = []
    gains = []
    for slot in range(slots):
        n_s = slot % model.SLOTS_PER_FRAME
        dmrs, data, truth = slot_signal(rng, cfg, n_s, kind, snr_db, spread)
        result = model.process_slot(cfg, n_s, quantize(dmrs), [quantize(symbol) for symbol in data])
        for x, out in zip(truth.symbols, result.outputs):
            sent.append(x)
            received.append((out[:, :layers, 0] + 1j * out[:, :layers, 1]) / 4096)
        reported.append(np.vectorize(decode_nv)(result.codes[:, :layers]))
        ideal.append(ideal_mse(truth, beta))
        gains.append(weight_gain(result, truth, layers, beta))

    x = np.concatenate(sent)
    x_hat = np.concatenate(received)
    error = np.mean(np.abs(x_hat - x) ** 2, axis=0)
    sinr = db(np.mean(np.abs(x) ** 2, axis=0) / error)
    return dict(
        loss=db(1 / np.mean(np.concatenate(ideal), axis=0)) - sinr,
        gain=2 * db(np.abs(np.mean(np.concatenate(gains), axis=0))),
        slot_gain=2 * db(np.min(np.abs([np.mean(g, axis=0) for g in gains]), axis=0)),
        nv=db(np.mean(np.concatenate(reported), axis=0)) - db(error),
    )


def misses(figures):
    found = []
    if np.any(np.abs(figures["loss"]) > SINR_MARGIN_DB):
        found.append("sinr")
    if np.any(np.abs(figures["gain"]) > GAIN_MARGIN_DB):
        found.append("gain")
    if np.any(np.abs(figures["nv"]) > NV_MARGIN_DB):
        found.append("noise variance")
    return found


def line(claimed, kind, layers, spread, snr_db, slots, figures, found):
    def span(name):
        low = np.min(figures[name])
        high = np.max(figures[name])
        return f"{low:+.2f}" if layers == 1 else f"{low:+.2f} to {high:+.2f}"

    verdict = "ok" if not found else "MISS " + ", ".join(found)
    return (f"{'claimed' if claimed else 'outside'} {kind:9} {layers} layers {spread:12} {snr_db} dB, {slots} slots: "
            f"sinr loss {span('loss')}, gain {span('gain')} (worst slot {np.min(figures['slot_gain']):+.2f}), "
            f"noise variance over error {span('nv')} dB, {verdict}")


def main():
    failed = False
    for kind in CHANNELS:
        for layers in (1, 4):
            for spread in SPREADS:
                for snr_db in SNRS:
                    claimed = snr_db in CLAIMED.get(spread, ())
                    slots = CLAIMED_SLOTS if claimed else OTHER_SLOTS
                    figures = measure(kind, layers, spread, snr_db, slots)
                    found = misses(figures)
                    print(line(claimed, kind, layers, spread, snr_db, slots, figures, found), flush=True)
                    if claimed and found:
                        failed = True

    # covariance scaling with white noise of known variance
    if test_covariance.main() != 0:
        failed = True

    print("QUALITY FAIL" if failed else "QUALITY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
