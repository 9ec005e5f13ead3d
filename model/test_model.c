// ============================================================================
// test_model.c
// Self-test of the C model against hand-worked values
// ============================================================================

#include "bms_model.h"

#include <stdio.h>
#include <string.h>

static unsigned checks;
static unsigned failures;

static void check(int condition, const char *name)
{
  checks++;
  if (!condition) {
    failures++;
    printf("FAIL %s\n", name);
  }
}

static void check_value(uint32_t actual, uint32_t expected, const char *name)
{
  checks++;
  if (actual != expected) {
    failures++;
    printf("FAIL %s: 0x%08lX, expected 0x%08lX\n", name,
           (unsigned long)actual, (unsigned long)expected);
  }
}

static void check_sums(const bms_result *result, int error,
                       const uint32_t expected[BMS_CHANNELS], const char *name)
{
  unsigned channel;
  int      equal = result->error == error;

  for (channel = 0; channel < BMS_CHANNELS; channel++)
    equal = equal && result->sum[channel] == expected[channel];

  checks++;
  if (!equal) {
    failures++;
    printf("FAIL %s: error %d sums %lu %lu %lu %lu\n", name, result->error,
           (unsigned long)result->sum[0], (unsigned long)result->sum[1],
           (unsigned long)result->sum[2], (unsigned long)result->sum[3]);
  }
}

static bms_command make_command(int ref_x, int ref_y, int tgt_x, int tgt_y,
                                unsigned width, unsigned height, int ssd)
{
  bms_command cmd;

  memset(&cmd, 0, sizeof cmd);
  cmd.ref_x  = (uint16_t)ref_x;
  cmd.ref_y  = (uint16_t)ref_y;
  cmd.tgt_x  = (uint16_t)tgt_x;
  cmd.tgt_y  = (uint16_t)tgt_y;
  cmd.width  = width;
  cmd.height = height;
  cmd.ssd    = ssd;
  return cmd;
}

// ============================================================================
// Texel function
// ============================================================================

// Hash values were worked out separately from the texture definition.
static void test_texel(int wrong_expectation)
{
  check_value(bms_texel(1, 2, 3),
              wrong_expectation ? 0x8B601CCEu : 0x8B601CCFu, "texel(1, 2, 3)");
  check_value(bms_texel(0, 0xFFFF, 0x8000), 0x8FB6EEADu,
              "texel(0, -1, -32768)");
  check_value(bms_texel(1, 0x7FFF, 0x7FF8), 0xA77B7B0Bu,
              "texel(1, 32767, 32760)");
  check_value(bms_texel(0, 0, 0), 0x00000000u, "texel(0, 0, 0)");
  check_value(bms_texel(0xFF, 0x1234, 0x5678), 0xFFFFFFFFu, "surface 0xFF");
  check_value(bms_texel(0xFE, 0x1234, 0x5678), 0x00000000u, "surface 0xFE");
}

// ============================================================================
// Command decode
// ============================================================================

static void test_decode(void)
{
  bms_cmd_word word = { { 0x7FF8FFFCu, 0x00018000u, 0x002FBBFFu } };
  bms_cmd_word again;
  bms_command  cmd;

  bms_decode(&word, &cmd);
  check_value(cmd.ref_x, 0xFFFCu, "decode ref_x");
  check_value(cmd.ref_y, 0x7FF8u, "decode ref_y");
  check_value(cmd.tgt_x, 0x8000u, "decode tgt_x");
  check_value(cmd.tgt_y, 0x0001u, "decode tgt_y");
  check_value(cmd.width, 16u, "decode width");
  check_value(cmd.height, 16u, "decode height");
  check_value((uint32_t)cmd.ssd, 1u, "decode ssd");
  check_value(cmd.tag, 0xBEEFu, "decode tag");
  check(!cmd.format_error, "decode no format error");

  again = bms_encode(&cmd);
  check(memcmp(&again, &word, sizeof word) == 0, "encode round trip");

  word.word[2] = 0x00000000u;
  bms_decode(&word, &cmd);
  check(cmd.width == 8u && cmd.height == 1u && !cmd.ssd && cmd.tag == 0u,
        "decode zero word");

  // Bit 85 is the tag's top bit, bit 86 the first reserved bit.
  word.word[2] = 0x00200000u;
  bms_decode(&word, &cmd);
  check(!cmd.format_error && cmd.tag == 0x8000u, "bit 85 is tag");
  word.word[2] = 0x00400000u;
  bms_decode(&word, &cmd);
  check(cmd.format_error, "bit 86 is a format error");
  word.word[2] = 0x80000000u;
  bms_decode(&word, &cmd);
  check(cmd.format_error, "bit 95 is a format error");
}

// ============================================================================
// Footprints and requests
// ============================================================================

static void test_footprint(void)
{
  bms_footprint    footprint;
  bms_footprint    other;
  bms_fill_request requests[BMS_MAX_REQUESTS];
  unsigned         count;

  bms_footprint_of(0, 0xFFFC, 0, 8, 1, &footprint);
  check(footprint.group == 0xFFFFu && footprint.origin_x == 0xFFF8u
        && footprint.offset == 4u, "footprint x = -4");
  bms_footprint_of(0, 0xFFF7, 0, 8, 1, &footprint);
  check(footprint.group == 0xFFFEu && footprint.origin_x == 0xFFF0u
        && footprint.offset == 7u, "footprint x = -9");
  bms_footprint_of(0, 0x8000, 0, 8, 1, &footprint);
  check(footprint.group == 0xF000u && footprint.origin_x == 0x8000u
        && footprint.offset == 0u, "footprint x = -32768");
  bms_footprint_of(0, 0x7FFF, 0, 8, 1, &footprint);
  check(footprint.group == 0x0FFFu && footprint.origin_x == 0x7FF8u
        && footprint.offset == 7u, "footprint x = 32767");

  bms_footprint_of(3, 0x0101, 9, 16, 4, &footprint);
  bms_footprint_of(3, 0x0106, 9, 16, 4, &other);
  check(bms_same_footprint(&footprint, &other), "offsets share a footprint");
  bms_footprint_of(4, 0x0101, 9, 16, 4, &other);
  check(!bms_same_footprint(&footprint, &other), "surface splits footprints");
  bms_footprint_of(3, 0x0101, 9, 16, 5, &other);
  check(!bms_same_footprint(&footprint, &other), "height splits footprints");

  bms_footprint_of(9, 32764, 32760, 16, 16, &footprint);
  count = bms_fill_requests(&footprint, requests);
  check_value(count, 32u, "16x16 request count");
  check(requests[0].surface == 9u && requests[0].x == 0x7FF8u
        && requests[0].y == 0x7FF8u, "16x16 request 0");
  check(requests[1].x == 0x8008u && requests[1].y == 0x7FF8u,
        "16x16 request 1");
  check(requests[16].x == 0x7FF8u && requests[16].y == 0x8000u,
        "16x16 request 16");
  check(requests[31].x == 0x8008u && requests[31].y == 0x8007u,
        "16x16 request 31");

  bms_footprint_of(2, 0xFFFC, 0xFFFF, 8, 3, &footprint);
  count = bms_fill_requests(&footprint, requests);
  check_value(count, 3u, "8x3 request count");
  check(requests[0].x == 0xFFF8u && requests[0].y == 0xFFFFu
        && requests[1].x == 0xFFF8u && requests[1].y == 0x0000u
        && requests[2].x == 0xFFF8u && requests[2].y == 0x0001u,
        "8x3 requests across y = 0");
}

static void test_fill_return(void)
{
  bms_fill_request request;
  uint32_t         data[BMS_RETURN_WORDS];
  unsigned         j;
  int              odd_ok  = 1;
  int              even_ok = 1;

  // Group 0x1FFF is odd, so it goes high and group 0 low.
  request.surface = 5;
  request.x       = 0xFFF8;
  request.y       = 0x1234;
  bms_fill_return(&request, data);
  for (j = 0; j < 8; j++) {
    odd_ok = odd_ok && data[8 + j] == bms_texel(5, (uint16_t)(0xFFF8u + j), 0x1234);
    odd_ok = odd_ok && data[j] == bms_texel(5, (uint16_t)j, 0x1234);
  }
  check(odd_ok, "return of odd group 0x1FFF");

  request.x = 0x0010;
  bms_fill_return(&request, data);
  for (j = 0; j < 8; j++) {
    even_ok = even_ok && data[j] == bms_texel(5, (uint16_t)(16u + j), 0x1234);
    even_ok = even_ok && data[8 + j] == bms_texel(5, (uint16_t)(24u + j), 0x1234);
  }
  check(even_ok, "return of even group 2");
}

// Every texel of a block must come out of its footprint's returns, at the
// place that the gather reads it from.
static int block_from_returns(uint8_t surface, uint16_t x, uint16_t y,
                              unsigned width, unsigned height)
{
  bms_footprint    footprint;
  bms_fill_request requests[BMS_MAX_REQUESTS];
  uint32_t         data[BMS_MAX_REQUESTS][BMS_RETURN_WORDS];
  unsigned         pairs = width / 8u;
  unsigned         count;
  unsigned         index;
  unsigned         row;
  unsigned         column;

  bms_footprint_of(surface, x, y, width, height, &footprint);
  count = bms_fill_requests(&footprint, requests);
  if (count != pairs * height)
    return 0;
  for (index = 0; index < count; index++)
    bms_fill_return(&requests[index], data[index]);

  for (row = 0; row < height; row++) {
    for (column = 0; column < width; column++) {
      unsigned place  = footprint.offset + column;
      unsigned pair   = place / 16u;
      unsigned group  = (uint16_t)(footprint.group + 2u * pair + (place % 16u) / 8u);
      unsigned word   = ((group & 1u) ? 8u : 0u) + place % 8u;
      uint32_t stored = data[row * pairs + pair][word];
      uint32_t direct = bms_texel(surface, (uint16_t)(x + column),
                                  (uint16_t)(y + row));

      if (stored != direct)
        return 0;
    }
  }
  return 1;
}

static void test_footprint_coverage(void)
{
  static const uint16_t origins[] = { 0x0000, 0x7FF8, 0x7FFC, 0x8000, 0xFFF8,
                                      0xFFFC, 0x1230, 0xEDC8 };
  unsigned origin;
  unsigned offset;
  unsigned width;
  unsigned height;
  int      covered = 1;

  for (origin = 0; origin < sizeof origins / sizeof origins[0]; origin++)
    for (offset = 0; offset < 8; offset++)
      for (width = 8; width <= 16; width += 8)
        for (height = 1; height <= BMS_MAX_HEIGHT; height += 5)
          covered = covered
                 && block_from_returns(0x31, (uint16_t)(origins[origin] + offset),
                                       (uint16_t)(0x7FF4u + height), width, height);
  check(covered, "blocks covered by their footprint returns");
}

// ============================================================================
// Results
// ============================================================================

static void test_results(void)
{
  static const uint32_t sad_8x1_extreme[]   = { 2040, 2040, 2040, 2040 };
  static const uint32_t ssd_8x1_extreme[]   = { 520200, 520200, 520200, 520200 };
  static const uint32_t ssd_16x16_extreme[] = { 16646400, 16646400, 16646400,
                                                16646400 };
  static const uint32_t sad_16x16_extreme[] = { 65280, 65280, 65280, 65280 };
  static const uint32_t sad_8x1_default[]   = { 794, 674, 932, 840 };
  static const uint32_t ssd_row_wrap[]      = { 1455285, 1464789, 1327761,
                                                1109707 };
  static const uint32_t sad_column_wrap[]   = { 20669, 21595, 22336, 22889 };
  static const uint32_t zero[]              = { 0, 0, 0, 0 };
  bms_command cmd;
  bms_result  result;

  cmd = make_command(0, 0, 0, 0, 8, 1, 0);
  bms_execute(&cmd, 0xFF, 0xFE, &result);
  check_sums(&result, 0, sad_8x1_extreme, "8x1 SAD 0xFF against 0xFE");
  cmd.ssd = 1;
  bms_execute(&cmd, 0xFE, 0xFF, &result);
  check_sums(&result, 0, ssd_8x1_extreme, "8x1 SSD 0xFE against 0xFF");

  cmd = make_command(-4, 32760, 32764, -32768, 16, 16, 1);
  bms_execute(&cmd, 0xFF, 0xFE, &result);
  check_sums(&result, 0, ssd_16x16_extreme, "largest SSD");
  cmd.ssd = 0;
  bms_execute(&cmd, 0xFF, 0xFE, &result);
  check_sums(&result, 0, sad_16x16_extreme, "largest SAD");

  cmd = make_command(0, 0, 0, 0, 8, 1, 0);
  bms_execute(&cmd, 0x00, 0x01, &result);
  check_sums(&result, 0, sad_8x1_default, "8x1 SAD surfaces 0 and 1");

  cmd = make_command(5, 32760, -3, 32760, 8, 16, 1);
  bms_execute(&cmd, 0x00, 0x01, &result);
  check_sums(&result, 0, ssd_row_wrap, "8x16 SSD at y = 32760");

  cmd = make_command(-4, 32760, 32764, -32768, 16, 16, 0);
  bms_execute(&cmd, 0x02, 0x02, &result);
  check_sums(&result, 0, sad_column_wrap, "16x16 SAD across both x ends");

  cmd = make_command(77, -5, 77, -5, 16, 16, 1);
  bms_execute(&cmd, 0x42, 0x42, &result);
  check_sums(&result, 0, zero, "equal blocks");

  cmd = make_command(0, 0, 0, 0, 16, 16, 1);
  cmd.reserved     = 0x200;
  cmd.format_error = 1;
  bms_execute(&cmd, 0xFF, 0xFE, &result);
  check_sums(&result, 1, zero, "format error");
}

// ============================================================================
// Case records
// ============================================================================

static void test_record(void)
{
  bms_command  cmd = make_command(0, 0, 0, 0, 8, 1, 0);
  bms_cmd_word word;
  bms_result   result;
  char         text[BMS_RECORD_HEX_DIGITS + 1];

  bms_execute(&cmd, 0xFF, 0xFE, &result);
  word = bms_encode(&cmd);
  bms_format_record(&word, 0xFF, 0xFE, &result, text);
  check(strcmp(text, "000000000000000000000000FFFE00"
                     "000007F8000007F8000007F8000007F8") == 0,
        "record of 8x1 SAD");

  cmd = make_command(0xFFFC, 0x7FF8, 0x8000, 0x0001, 16, 16, 1);
  cmd.tag          = 0xBEEF;
  cmd.reserved     = 0x3FF;
  cmd.format_error = 1;
  bms_execute(&cmd, 0x12, 0x34, &result);
  word = bms_encode(&cmd);
  bms_format_record(&word, 0x12, 0x34, &result, text);
  check(strcmp(text, "FFEFBBFF000180007FF8FFFC123401"
                     "00000000000000000000000000000000") == 0,
        "record of format error");
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char **argv)
{
  int wrong_expectation = argc == 2 && strcmp(argv[1], "--wrong-expectation") == 0;

  if (argc > 2 || (argc == 2 && !wrong_expectation)) {
    fprintf(stderr, "usage: %s [--wrong-expectation]\n", argv[0]);
    return 2;
  }

  test_texel(wrong_expectation);
  test_decode();
  test_footprint();
  test_fill_return();
  test_footprint_coverage();
  test_results();
  test_record();

  printf("test_model: %u checks, %u failed\n", checks, failures);
  return failures == 0 ? 0 : 1;
}
