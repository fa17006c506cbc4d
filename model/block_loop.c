#include <stdint.h>
#include <string.h>

/* Signed right shifts below rely on the compiler shifting arithmetically, as GCC and Clang do. */

enum { LANES = 8, GAIN = 0, OFFSET = 1, SKEW = 2, INTEG = 3 };
enum { CAL_EN, STEP_OFFSET, STEP_GAIN, STEP_SKEW, DZ_OFFSET, DZ_GAIN, DZ_SKEW, SKEW_THR, BLOCK_K, LAG, REGISTER_COUNT };

static int64_t limit(int64_t value, int64_t low, int64_t high)
{
    return value < low ? low : value > high ? high : value;
}

static int64_t sign_of(int64_t difference, int64_t dead_zone)
{
    return difference > dead_zone ? 1 : difference < -dead_zone ? -1 : 0;
}

static void recentre(int64_t *values, int64_t nominal, int64_t low, int64_t high)
{
    int64_t sum = 0;
    for (int lane = 0; lane < LANES; lane++)
        sum += values[lane];
    int64_t shift = (sum >> 3) - nominal;
    for (int lane = 0; lane < LANES; lane++)
        values[lane] = limit(values[lane] - shift, low, high);
}

/* CALIBRATION ROUND */
static void calibration_round(const int64_t estimates[LANES][3], int64_t coef[4][LANES],
                              const int64_t *registers, int recentre_sets)
{
    int64_t sign[3][LANES];
    const int64_t dead_zone[3] = {registers[DZ_OFFSET], registers[DZ_GAIN], registers[DZ_SKEW]};
    for (int s = 0; s < 3; s++) {
        int64_t sum = 0;
        for (int lane = 0; lane < LANES; lane++)
            sum += estimates[lane][s];
        int64_t mean = sum >> 3;
        for (int lane = 0; lane < LANES; lane++)
            sign[s][lane] = sign_of(estimates[lane][s] - mean, dead_zone[s]);
    }

    int64_t enabled = registers[CAL_EN];
    int64_t threshold = registers[SKEW_THR] & 0xFFFF;
    if (threshold == 0)
        threshold = 1;
    for (int lane = 0; lane < LANES; lane++) {
        if (enabled & 1)
            coef[OFFSET][lane] = limit(coef[OFFSET][lane] + sign[0][lane] * registers[STEP_OFFSET], -32768, 32767);
        if (enabled & 2)
            coef[GAIN][lane] = limit(coef[GAIN][lane] - sign[1][lane] * registers[STEP_GAIN], 0, 65535);
        if (enabled & 4) {
            coef[INTEG][lane] = limit(coef[INTEG][lane] + sign[2][lane], -32768, 32767);
            if (coef[INTEG][lane] >= threshold) {
                coef[SKEW][lane] = limit(coef[SKEW][lane] + registers[STEP_SKEW], -32768, 32767);
                coef[INTEG][lane] = 0;
            } else if (coef[INTEG][lane] <= -threshold) {
                coef[SKEW][lane] = limit(coef[SKEW][lane] - registers[STEP_SKEW], -32768, 32767);
                coef[INTEG][lane] = 0;
            }
        }
    }

    if (!recentre_sets)
        return;
    if (enabled & 1)
        recentre(coef[OFFSET], 0, -32768, 32767);
    if (enabled & 2)
        recentre(coef[GAIN], 16384, 0, 65535);
    if (enabled & 4)
        recentre(coef[SKEW], 0, -32768, 32767);
}

/* BLOCK LOOP */
/*
 * One call runs `blocks` blocks of every run. stream holds each run's
 * interleaved samples from `half` samples before the two leading words to
 * `half` samples after the last block. coef is [run][4][8] (gain, offset,
 * skew, integrator), active [run][3][8] the coefficients the lanes run,
 * carry [run][9] lane 7's last z and every lane's last r, deviation [run][3]
 * the largest distance of an eight-lane mean from nominal.
 */
int run_blocks(int runs, int blocks, int start, const int64_t *registers, const int64_t *taps, int half,
               const int64_t *stream, int64_t stream_length, const int32_t *flags,
               int64_t *coef_all, int64_t *active_all, int64_t *carry_all, double *deviation_all,
               int64_t *estimates_all)
{
    const int block_k = (int)registers[BLOCK_K];
    const int64_t length = (int64_t)1 << block_k;
    const int lead = 2;
    if (stream_length != 8 * (lead + blocks * length) + 2 * half)
        return -1;

    for (int run = 0; run < runs; run++) {
        const int64_t *x = stream + run * stream_length + half;
        int64_t (*coef)[LANES] = (int64_t (*)[LANES])(coef_all + run * 4 * LANES);
        int64_t (*active)[LANES] = (int64_t (*)[LANES])(active_all + run * 3 * LANES);
        int64_t *carry = carry_all + run * (1 + LANES);
        double *deviation = deviation_all + run * 3;
        int recentre_sets = flags[2 * run];
        int raw = flags[2 * run + 1];
        int64_t gain[LANES], offset[LANES], skew[LANES];

        int64_t first_word = start ? 0 : lead;
        if (start) {
            memset(carry, 0, (1 + LANES) * sizeof(int64_t));
            for (int s = 0; s < 3; s++)
                memcpy(active[s], coef[s], sizeof(active[s]));
        }
        int64_t sums[LANES][3];
        int64_t estimates[LANES][3];
        for (int64_t word = first_word; word < lead + blocks * length; word++) {
            int64_t position = word < lead ? 0 : (word - lead) & (length - 1);
            if (word == first_word || position == 0) {
                /* with lag 0 the lanes take each round's result at the next block */
                const int64_t (*use)[LANES] = (const int64_t (*)[LANES])(registers[LAG] ? active : coef);
                for (int lane = 0; lane < LANES; lane++) {
                    gain[lane] = raw ? 16384 : use[GAIN][lane];
                    offset[lane] = raw ? 0 : use[OFFSET][lane];
                    skew[lane] = raw ? 0 : use[SKEW][lane];
                }
                memset(sums, 0, sizeof(sums));
            }

            for (int lane = 0; lane < LANES; lane++) {
                int64_t n = 8 * word + lane;
                int64_t total = 0;
                for (int i = 1; i <= half; i++)
                    total += taps[i - 1] * (x[n + i] - x[n - i]);
                int64_t d = total >> 8;
                int64_t e = (skew[lane] * d) >> 16;
                int64_t w = (16 * x[n] - e - offset[lane]) * gain[lane];
                int64_t z = limit((w + 32768) >> 16, -8192, 8191);
                int64_t r = z - carry[0];
                int64_t q = r - carry[1 + lane];
                carry[0] = z;
                carry[1 + lane] = r;
                sums[lane][0] += z;
                sums[lane][1] += z * z;
                sums[lane][2] += q * q;
            }

            if (word >= lead && position == length - 1) {
                for (int lane = 0; lane < LANES; lane++)
                    for (int s = 0; s < 3; s++)
                        estimates[lane][s] = sums[lane][s] >> block_k;
                for (int s = 0; s < 3; s++)
                    memcpy(active[s], coef[s], sizeof(active[s]));
                calibration_round((const int64_t (*)[3])estimates, coef, registers, recentre_sets);
                const double nominal[3] = {16384.0, 0.0, 0.0};
                for (int s = 0; s < 3; s++) {
                    int64_t sum = 0;
                    for (int lane = 0; lane < LANES; lane++)
                        sum += coef[s][lane];
                    double distance = (double)sum / LANES - nominal[s];
                    if (distance < 0)
                        distance = -distance;
                    if (distance > deviation[s])
                        deviation[s] = distance;
                }
            }
        }
        memcpy(estimates_all + run * LANES * 3, estimates, sizeof(estimates));
    }
    return 0;
}
