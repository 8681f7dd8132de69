// ============================================================================
// coe.c
// CoE SDO server
// ============================================================================

#include "coe.h"
#include "mailbox.h"
#include "od.h"

#include <string.h>

#define COE_SERVICE_SDO_REQUEST   2u
#define COE_SERVICE_SDO_RESPONSE  3u
#define SDO_HEADER                10u      // CoE header, command, index, subindex, 4 data bytes
#define SEGMENT_HEADER            3u       // CoE header and command
#define SEGMENT_MIN_DATA          7u

#define CCS_DOWNLOAD_SEGMENT      0u
#define CCS_DOWNLOAD              1u
#define CCS_UPLOAD                2u
#define CCS_UPLOAD_SEGMENT        3u
#define CCS_ABORT                 4u

enum transfer_kind { TRANSFER_NONE, TRANSFER_DOWNLOAD, TRANSFER_UPLOAD };

static struct {
  uint8_t  kind;
  uint8_t  toggle;
  uint8_t  subindex;
  uint16_t index;
  uint16_t size;
  uint16_t offset;
} transfer;

static uint8_t buffer[OD_MAX_SIZE];

static uint32_t read32(const uint8_t *data)
{
  return (uint32_t)data[0] | (uint32_t)data[1] << 8 | (uint32_t)data[2] << 16 | (uint32_t)data[3] << 24;
}

static void write32(uint8_t *data, uint32_t value)
{
  data[0] = (uint8_t)value;
  data[1] = (uint8_t)(value >> 8);
  data[2] = (uint8_t)(value >> 16);
  data[3] = (uint8_t)(value >> 24);
}

// ============================================================================
// Replies
// ============================================================================

static int reply_header(uint8_t *reply, uint8_t command, uint16_t index, uint8_t subindex)
{
  memset(reply, 0, SDO_HEADER);
  reply[1] = COE_SERVICE_SDO_RESPONSE << 4;
  reply[2] = command;
  reply[3] = (uint8_t)index;
  reply[4] = (uint8_t)(index >> 8);
  reply[5] = subindex;
  return SDO_HEADER;
}

static int abort_transfer(uint8_t *reply, uint16_t index, uint8_t subindex, uint32_t code)
{
  transfer.kind = TRANSFER_NONE;
  reply_header(reply, 0x80, index, subindex);
  write32(reply + 6, code);
  return SDO_HEADER;
}

// ============================================================================
// Download
// ============================================================================

static int download(const uint8_t *sdo, uint16_t length, uint8_t *reply)
{
  uint8_t  command  = sdo[0];
  uint16_t index    = (uint16_t)(sdo[1] | sdo[2] << 8);
  uint8_t  subindex = sdo[3];
  uint32_t size;
  uint32_t present;
  uint32_t code;

  transfer.kind = TRANSFER_NONE;
  if (command & 0x10) return abort_transfer(reply, index, subindex, SDO_ABORT_UNSUPPORTED);

  if (command & 0x02) {
    // Expedited, without a size the entry's own size is taken
    if (command & 0x01) {
      size = 4u - ((command >> 2) & 3u);
    } else {
      size = od_size(index, subindex);
      if (size == 0 || size > 4) size = 4;
    }
    code = od_write_allowed(index, subindex, size);
    if (code == 0) code = od_write(index, subindex, sdo + 4, (uint16_t)size);
    if (code != 0) return abort_transfer(reply, index, subindex, code);
    return reply_header(reply, 0x60, index, subindex);
  }

  if (!(command & 0x01)) return abort_transfer(reply, index, subindex, SDO_ABORT_COMMAND);

  size    = read32(sdo + 4);
  present = length - SDO_HEADER;
  code    = od_write_allowed(index, subindex, size);
  if (code != 0) return abort_transfer(reply, index, subindex, code);

  if (present >= size) {
    code = od_write(index, subindex, sdo + 8, (uint16_t)size);
    if (code != 0) return abort_transfer(reply, index, subindex, code);
  } else {
    memcpy(buffer, sdo + 8, present);
    transfer.kind     = TRANSFER_DOWNLOAD;
    transfer.toggle   = 0;
    transfer.index    = index;
    transfer.subindex = subindex;
    transfer.size     = (uint16_t)size;
    transfer.offset   = (uint16_t)present;
  }
  return reply_header(reply, 0x60, index, subindex);
}

static int download_segment(const uint8_t *sdo, uint16_t length, uint8_t *reply)
{
  uint8_t  command = sdo[0];
  uint8_t  toggle  = (command >> 4) & 1u;
  uint32_t size    = length - SEGMENT_HEADER;
  uint32_t code;

  if (transfer.kind != TRANSFER_DOWNLOAD) return abort_transfer(reply, 0, 0, SDO_ABORT_COMMAND);
  if (toggle != transfer.toggle) {
    return abort_transfer(reply, transfer.index, transfer.subindex, SDO_ABORT_TOGGLE);
  }

  // The shortest segment carries 7 bytes, of which n are padding
  if (size == SEGMENT_MIN_DATA) size -= (command >> 1) & 7u;
  if (transfer.offset + size > transfer.size) {
    return abort_transfer(reply, transfer.index, transfer.subindex, SDO_ABORT_TOO_LONG);
  }
  memcpy(buffer + transfer.offset, sdo + 1, size);
  transfer.offset = (uint16_t)(transfer.offset + size);
  transfer.toggle ^= 1u;

  if (command & 0x01) {
    if (transfer.offset != transfer.size) {
      return abort_transfer(reply, transfer.index, transfer.subindex, SDO_ABORT_TOO_SHORT);
    }
    code = od_write(transfer.index, transfer.subindex, buffer, transfer.size);
    if (code != 0) return abort_transfer(reply, transfer.index, transfer.subindex, code);
    transfer.kind = TRANSFER_NONE;
  }

  return reply_header(reply, (uint8_t)(0x20 | toggle << 4), 0, 0);
}

// ============================================================================
// Upload
// ============================================================================

static int upload(const uint8_t *sdo, uint8_t *reply, uint16_t capacity)
{
  uint8_t  command  = sdo[0];
  uint16_t index    = (uint16_t)(sdo[1] | sdo[2] << 8);
  uint8_t  subindex = sdo[3];
  uint16_t size;
  uint16_t part;
  uint32_t code;

  transfer.kind = TRANSFER_NONE;
  if (command & 0x10) return abort_transfer(reply, index, subindex, SDO_ABORT_UNSUPPORTED);

  code = od_read(index, subindex, buffer, &size);
  if (code != 0) return abort_transfer(reply, index, subindex, code);

  if (size > 0 && size <= 4) {
    reply_header(reply, (uint8_t)(0x43 | (4u - size) << 2), index, subindex);
    memcpy(reply + 6, buffer, size);
    return SDO_HEADER;
  }

  // Normal upload, segments follow when the value does not fit
  part = (uint16_t)(capacity - SDO_HEADER);
  if (part > size) part = size;
  reply_header(reply, 0x41, index, subindex);
  write32(reply + 6, size);
  memcpy(reply + SDO_HEADER, buffer, part);
  if (part < size) {
    transfer.kind     = TRANSFER_UPLOAD;
    transfer.toggle   = 0;
    transfer.index    = index;
    transfer.subindex = subindex;
    transfer.size     = size;
    transfer.offset   = part;
  }
  return SDO_HEADER + part;
}

static int upload_segment(const uint8_t *sdo, uint8_t *reply, uint16_t capacity)
{
  uint8_t  toggle = (sdo[0] >> 4) & 1u;
  uint16_t part;
  uint16_t padding = 0;
  uint8_t  last;

  if (transfer.kind != TRANSFER_UPLOAD) return abort_transfer(reply, 0, 0, SDO_ABORT_COMMAND);
  if (toggle != transfer.toggle) {
    return abort_transfer(reply, transfer.index, transfer.subindex, SDO_ABORT_TOGGLE);
  }

  part = (uint16_t)(capacity - SEGMENT_HEADER);
  if (part > transfer.size - transfer.offset) part = (uint16_t)(transfer.size - transfer.offset);
  last = transfer.offset + part == transfer.size;
  if (part < SEGMENT_MIN_DATA) padding = (uint16_t)(SEGMENT_MIN_DATA - part);

  memset(reply, 0, SEGMENT_HEADER + part + padding);
  reply[1] = COE_SERVICE_SDO_RESPONSE << 4;
  reply[2] = (uint8_t)(toggle << 4 | padding << 1 | last);
  memcpy(reply + SEGMENT_HEADER, buffer + transfer.offset, part);

  transfer.offset = (uint16_t)(transfer.offset + part);
  transfer.toggle ^= 1u;
  if (last) transfer.kind = TRANSFER_NONE;
  return SEGMENT_HEADER + part + padding;
}

// ============================================================================
// Entry
// ============================================================================

void coe_reset(void)
{
  transfer.kind = TRANSFER_NONE;
}

int coe_handle(const uint8_t *request, uint16_t length, uint8_t *reply, uint16_t capacity)
{
  const uint8_t *sdo = request + 2;

  if (length < 2) return -(int)MAILBOX_ERR_TOO_SHORT;
  if ((request[1] >> 4) != COE_SERVICE_SDO_REQUEST) return -(int)MAILBOX_ERR_SERVICE;
  if (length < SDO_HEADER) return -(int)MAILBOX_ERR_TOO_SHORT;

  switch (sdo[0] >> 5) {
  case CCS_DOWNLOAD:         return download(sdo, length, reply);
  case CCS_DOWNLOAD_SEGMENT: return download_segment(sdo, length, reply);
  case CCS_UPLOAD:           return upload(sdo, reply, capacity);
  case CCS_UPLOAD_SEGMENT:   return upload_segment(sdo, reply, capacity);
  case CCS_ABORT:
    transfer.kind = TRANSFER_NONE;
    return 0;
  default:
    return abort_transfer(reply, (uint16_t)(sdo[1] | sdo[2] << 8), sdo[3], SDO_ABORT_COMMAND);
  }
}
