#include "isp_model.h"

#include <stdlib.h>
#include <string.h>

/* LANE ARITHMETIC */

int32_t isp_alu(int op, uint16_t a, uint16_t b)
{
    int32_t x = a;
    int32_t y = b;

    switch (op & 7) {
    case ISP_OP_ADD: return x + y;
    case ISP_OP_SUB: return x - y;
    case ISP_OP_MIN: return x < y ? x : y;
    case ISP_OP_MAX: return x > y ? x : y;
    case ISP_OP_ABSDIFF: return x > y ? x - y : y - x;
    case ISP_OP_PASSA: return x;
    case ISP_OP_PASSB: return y;
    default: return 0;
    }
}

int32_t isp_coef(uint16_t value, int csgn)
{
    return csgn ? (int32_t)(int16_t)value : (int32_t)value;
}

int64_t isp_acc40(int64_t value)
{
    uint64_t low = (uint64_t)value & ((1ULL << 40) - 1);

    if (low & (1ULL << 39))
        return (int64_t)low - (int64_t)(1ULL << 40);
    return (int64_t)low;
}

static int64_t shift_down(int64_t value, int shift)
{
    /* floor division keeps the shift arithmetic on every compiler */
    int64_t unit = (int64_t)1 << shift;

    if (value >= 0)
        return value / unit;
    return -((-value + unit - 1) / unit);
}

uint16_t isp_finish(int64_t sum, int shift, int sat)
{
    int64_t value = sum;

    if (shift > 0)
        value = shift_down(value + ((int64_t)1 << (shift - 1)), shift);
    if (sat) {
        if (value < -32768)
            value = -32768;
        if (value > 32767)
            value = 32767;
        return (uint16_t)(value & 0xFFFF);
    }
    if (value < 0)
        value = 0;
    if (value > 65535)
        value = 65535;
    return (uint16_t)value;
}

static int compare_u16(const void *a, const void *b)
{
    return (int)*(const uint16_t *)a - (int)*(const uint16_t *)b;
}

uint16_t isp_median9(const uint16_t v[9])
{
    uint16_t sorted[9];

    memcpy(sorted, v, sizeof sorted);
    qsort(sorted, 9, sizeof sorted[0], compare_u16);
    return sorted[4];
}

/* IMAGES */

int isp_image_alloc(isp_image *image, int width, int height)
{
    image->width = width;
    image->height = height;
    image->pixel = calloc((size_t)width * (size_t)height, sizeof(uint16_t));
    return image->pixel ? 0 : -1;
}

void isp_image_free(isp_image *image)
{
    free(image->pixel);
    image->pixel = NULL;
}

int isp_mirror(int index, int size)
{
    /* reflect about the edge pixel without repeating it */
    while (index < 0 || index >= size) {
        if (index < 0)
            index = -index;
        if (index >= size)
            index = 2 * (size - 1) - index;
    }
    return index;
}

uint16_t isp_at(const isp_image *image, int x, int y)
{
    x = isp_mirror(x, image->width);
    y = isp_mirror(y, image->height);
    return image->pixel[(size_t)y * (size_t)image->width + (size_t)x];
}

static void put(isp_image *image, int x, int y, uint16_t value)
{
    image->pixel[(size_t)y * (size_t)image->width + (size_t)x] = value;
}

/* one lane: ALU on two operands, times the extended coefficient */
static int64_t mac(int op, uint16_t a, uint16_t b, int32_t coef)
{
    return isp_acc40((int64_t)isp_alu(op, a, b) * coef);
}

static int site_colour(int x, int y)
{
    if ((y & 1) == 0)
        return (x & 1) ? ISP_G : ISP_R;
    return (x & 1) ? ISP_B : ISP_G;
}

/* NEIGHBOURHOOD ACCESS */
#define P(dx, dy) isp_at(raw, x + (dx), y + (dy))

/* BILINEAR DEMOSAIC */

static uint16_t bilinear_pixel(const isp_image *raw, int x, int y, int plane)
{
    int site = site_colour(x, y);
    int row_is_red = (y & 1) == 0;
    int64_t sum = 0;
    uint16_t cross_h0 = P(-1, 0), cross_h1 = P(1, 0);
    uint16_t cross_v0 = P(0, -1), cross_v1 = P(0, 1);

    if (site == plane) {
        sum = mac(ISP_OP_PASSA, P(0, 0), 0, 4);
    } else if (plane == ISP_G) {
        sum = mac(ISP_OP_ADD, cross_h0, cross_h1, 1)
            + mac(ISP_OP_ADD, cross_v0, cross_v1, 1);
    } else if (site == ISP_G) {
        /* red sits left and right on a red row, above and below on a blue row */
        int horizontal = (plane == ISP_R) == row_is_red;

        if (horizontal)
            sum = mac(ISP_OP_ADD, cross_h0, cross_h1, 2);
        else
            sum = mac(ISP_OP_ADD, cross_v0, cross_v1, 2);
    } else {
        sum = mac(ISP_OP_ADD, P(-1, -1), P(1, -1), 1)
            + mac(ISP_OP_ADD, P(-1, 1), P(1, 1), 1);
    }
    return isp_finish(sum, 2, 0);
}

void isp_bilinear(const isp_image *raw, isp_image plane[3])
{
    for (int p = 0; p < 3; p++)
        for (int y = 0; y < raw->height; y++)
            for (int x = 0; x < raw->width; x++)
                put(&plane[p], x, y, bilinear_pixel(raw, x, y, p));
}

/* 3X3 MEDIAN */

void isp_median3(const isp_image *raw, isp_image *out)
{
    for (int y = 0; y < raw->height; y++) {
        for (int x = 0; x < raw->width; x++) {
            uint16_t v[9];
            int n = 0;

            for (int dy = -1; dy <= 1; dy++)
                for (int dx = -1; dx <= 1; dx++)
                    v[n++] = P(dx, dy);
            put(out, x, y, isp_median9(v));
        }
    }
}

/* 9-MAC KERNEL, SIGNED COEFFICIENTS, ROW MAJOR */

void isp_kernel3(const isp_image *raw, const uint16_t coef[9], int shift,
                 isp_image *out)
{
    for (int y = 0; y < raw->height; y++) {
        for (int x = 0; x < raw->width; x++) {
            int64_t lane[3] = { 0, 0, 0 };
            int64_t sum = 0;

            /* tap i goes to lane group i mod 3 in step i / 3 */
            for (int i = 0; i < 9; i++) {
                int64_t product = mac(ISP_OP_PASSA, P(i % 3 - 1, i / 3 - 1), 0,
                                      isp_coef(coef[i], 1));

                lane[i % 3] = isp_acc40(lane[i % 3] + product);
            }
            for (int k = 0; k < 3; k++)
                sum += lane[k];
            put(out, x, y, isp_finish(sum, shift, 0));
        }
    }
}

/* DEFECT CORRECTION */

void isp_dpc(const isp_image *raw, uint16_t thresh, isp_image *out)
{
    for (int y = 0; y < raw->height; y++) {
        for (int x = 0; x < raw->width; x++) {
            uint16_t v[9];
            uint16_t centre = P(0, 0);
            uint16_t m;
            int n = 0;
            int diff;

            for (int dy = -2; dy <= 2; dy += 2)
                for (int dx = -2; dx <= 2; dx += 2)
                    v[n++] = P(dx, dy);
            m = isp_median9(v);
            diff = centre > m ? centre - m : m - centre;
            put(out, x, y, diff > thresh ? m : centre);
        }
    }
}

/* BLACK LEVEL, WHITE BALANCE AND GRAY-WORLD SUMS */

void isp_blcwb(const isp_image *raw, uint16_t black, const uint16_t gain[3],
               isp_image *out, uint32_t sum[3])
{
    sum[0] = sum[1] = sum[2] = 0;
    for (int y = 0; y < raw->height; y++) {
        for (int x = 0; x < raw->width; x++) {
            int site = site_colour(x, y);
            int64_t product = mac(ISP_OP_SUB, P(0, 0), black,
                                  isp_coef(gain[site], 0));
            uint16_t value = isp_finish(product, 12, 0);

            put(out, x, y, value);
            sum[site] += value;
        }
    }
}

static uint32_t fraction_quotient(uint32_t dividend, uint32_t divisor)
{
    /* (dividend << 12) / divisor by shift and subtract, as the firmware does */
    uint32_t remainder = 0;
    uint32_t quotient = 0;

    for (int bit = 43; bit >= 0; bit--) {
        uint32_t in = bit >= 12 ? (dividend >> (bit - 12)) & 1 : 0;
        uint32_t carry = remainder >> 31;

        remainder = (remainder << 1) | in;
        quotient <<= 1;
        if (carry || remainder >= divisor) {
            remainder -= divisor;
            quotient |= 1;
        }
    }
    return quotient;
}

void isp_grayworld(const uint32_t sum[3], const uint16_t gain[3],
                   uint16_t next[3])
{
    uint32_t target = sum[ISP_G] >> 1;

    next[ISP_G] = gain[ISP_G];
    for (int c = ISP_R; c <= ISP_B; c += 2) {
        uint32_t ratio;
        uint32_t scaled;

        if (sum[c] == 0 || (target >> 4) >= sum[c]) {
            ratio = 0xFFFF;
        } else {
            ratio = fraction_quotient(target, sum[c]);
        }
        scaled = (uint32_t)gain[c] * ratio + 2048;
        scaled >>= 12;
        next[c] = scaled > 0xFFFF ? 0xFFFF : (uint16_t)scaled;
    }
}

/* CONSTANT-HUE DEMOSAIC */

/*
 * Pass 1 plane, offset binary: 32768 + green at green sites and 32768 +
 * interpolated green - raw at red and blue sites. The difference is stored
 * with its sign reversed so that pass 2 forms every output from differences
 * of taps, because taps are unsigned and a lane can take the difference of
 * two taps.
 */
void isp_chue_plane(const isp_image *raw, isp_image *plane)
{
    for (int y = 0; y < raw->height; y++) {
        for (int x = 0; x < raw->width; x++) {
            int64_t sum;

            if (site_colour(x, y) == ISP_G) {
                sum = mac(ISP_OP_ADD, P(0, 0), ISP_CHUE_OFFSET, 4);
            } else {
                sum = mac(ISP_OP_ADD, P(-1, 0), P(1, 0), 1)
                    + mac(ISP_OP_ADD, P(0, -1), P(0, 1), 1)
                    + mac(ISP_OP_SUB, P(0, 0), ISP_CHUE_OFFSET, -4);
            }
            put(plane, x, y, isp_finish(sum, 2, 0));
        }
    }
}

/* raw is the plane here; sensor gives the raw centre at the other colour's sites */
static uint16_t chue_pixel(const isp_image *raw, const isp_image *sensor, int x, int y, int colour)
{
    int site = site_colour(x, y);
    int row_is_red = (y & 1) == 0;
    int64_t sum;

    if (colour == ISP_G) {
        if (site == ISP_G)
            sum = mac(ISP_OP_SUB, P(0, 0), ISP_CHUE_OFFSET, 4);
        else
            sum = mac(ISP_OP_ADD, P(-1, 0), P(1, 0), 1)
                + mac(ISP_OP_ADD, P(0, -1), P(0, 1), 1)
                + mac(ISP_OP_PASSB, 0, ISP_CHUE_OFFSET, -4);
    } else if (site == colour) {
        sum = mac(ISP_OP_ADD, P(-1, 0), P(1, 0), 1)
            + mac(ISP_OP_ADD, P(0, -1), P(0, 1), 1)
            + mac(ISP_OP_PASSA, P(0, 0), 0, -4);
    } else if (site == ISP_G) {
        int horizontal = (colour == ISP_R) == row_is_red;

        if (horizontal)
            sum = mac(ISP_OP_PASSA, P(0, 0), 0, 4)
                + mac(ISP_OP_ADD, P(-1, 0), P(1, 0), -2);
        else
            sum = mac(ISP_OP_PASSA, P(0, 0), 0, 4)
                + mac(ISP_OP_ADD, P(0, -1), P(0, 1), -2);
    } else {
        sum = mac(ISP_OP_ADD, P(0, 0), isp_at(sensor, x, y), 4)
            + mac(ISP_OP_ADD, P(-1, -1), P(1, -1), -1)
            + mac(ISP_OP_ADD, P(-1, 1), P(1, 1), -1);
    }
    return isp_finish(sum, 2, 0);
}

void isp_chue(const isp_image *raw, isp_image rgb[3])
{
    isp_image plane;

    if (isp_image_alloc(&plane, raw->width, raw->height))
        return;
    isp_chue_plane(raw, &plane);
    for (int c = 0; c < 3; c++)
        for (int y = 0; y < raw->height; y++)
            for (int x = 0; x < raw->width; x++)
                put(&rgb[c], x, y, chue_pixel(&plane, raw, x, y, c));
    isp_image_free(&plane);
}

/* EXPOSURE ZONES AND FOCUS */

void isp_stats(const isp_image *raw, uint32_t zone[16], uint32_t *focus)
{
    int zone_w = raw->width / 4;
    int zone_h = raw->height / 4;

    memset(zone, 0, 16 * sizeof zone[0]);
    *focus = 0;
    for (int y = 0; y < raw->height; y++) {
        for (int x = 0; x < raw->width; x++) {
            int64_t gradient = mac(ISP_OP_ABSDIFF, P(0, 0), P(2, 0), 1)
                             + mac(ISP_OP_ABSDIFF, P(0, 0), P(0, 2), 1);

            zone[(y / zone_h) * 4 + x / zone_w] += isp_finish(P(0, 0), 0, 0);
            *focus += isp_finish(gradient, 0, 0);
        }
    }
}
